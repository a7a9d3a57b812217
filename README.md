# Tulle-RDR

Tulle-RDR is the reference renderer engine of a die-to-database mask
inspection ASIC. It renders the reference image of one strip of the
sensor swath as a sum over four shared 9x9 kernels, each convolved with
the rasterized mask and weighted per pixel by a coefficient that is
interpolated bilinearly from a 17x17 grid. It takes a 128-bit mask
stream with in-band configuration and returns pixels, responses and a
CRC-32 strip signature on a 96-bit render stream. One hardened tile
(`rdr_tile`, 3 pixels, 12 multiply-accumulates) is placed 16 times in the
top (`tulle_rdr`), which also holds eight SRAM macros and carries a
512-bit pass-through bus. The target is ASAP7 at 1.0625 GHz.

![Routed top level, run R11](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Release 1.0 is marked with open items
(`VERSION`, [doc/release_notes.rst](doc/release_notes.rst)). Its release
run, R12, rebuilt both levels from an empty build folder with `make
signoff` on the flow of commit `26f616e` (RTL of `f58fde9`). The tile
ends in SIGNOFF PASS with the release bars (`signoff run --release`, 29
checks). The top's run recorded its figures into `runs/signoff.csv`
(`--record`, since the command takes the two in runs of their own) and
ended in SIGNOFF FAIL, read against the pending rows of R11: its drc
group passed on all 354 windows (no marker beyond the stock blocks'
rules), and the groups that failed were slack, clocks and electrical,
which R12's pending rows now cover, and the rebuilt views, which were
R11's. A run of every other group on the same layout with R12's views
and pending rows ended in SIGNOFF PARTIAL (drc left out), with every
failure on the pending list. Every top miss is in `signoff/pending` with its
figure and cause, and in the table below. RTL freeze is declared at
commit `f58fde9`.

R12 gave the tile clock pins a trunk of their own, balanced with the
tile's internal insertion delay, so that the tiles' registers are
clocked with the top's. It also fixed every register that takes `rst_n`
beside the pin, buffered every wire over 100 um before routing and gave
the SRAM clock pins 10 ps more hold margin in the flow's hold repair.

The targets and the measured results are given in the following table.
Figures of R12 come from commit `26f616e`. The tile's layout is that of
run R08 (commit `a273cad`): R12 rebuilt it and its views equal the
committed ones.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 29 checks, `--release` | R12 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08, R12 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08, R12 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08, R12 |
| Top sign-off | SIGNOFF PASS | not signed off: slack (hold), clocks (port skew) and electrical (tile pin slew) open; every other group passes, drc included | R12 |
| Top setup, sign-off | met in every mode and corner | met: worst +2.6 ps at SS (`rnd_ready`), every endpoint | R12 |
| Top hold, sign-off | met in every mode and corner | FF -1.8 ps, 2 endpoints (SI pins of the gather's pixel registers), both modes; SS and TT met | R12 |
| Top slew | Liberty 320 ps, tile pins 100 ps | 0 pins over 320 ps; 2 tile input pins over 100 ps at SS (worst 125.0 ps), 1 at TT and FF | R12 |
| Top clock slew | 60 ps at TT | met | R12 |
| Top port skew | 47.05 ps | 73.1 ps at SS (515 of 1,502 port registers over), 67.0 ps at TT, 63.0 ps at FF | R12 |
| Top detailed routing | no violation | 0 after 7 iterations, 85.5 minutes at 12 threads, 29.1 GB | R12 |
| Top DRC | clean | clean on the deck's 354 windows (142,809 markers in 16 rules that stock blocks break too, not judged) | R12 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R12 |
| Top static IR drop | 2.0% | 1.94% VDD (13.6 mV), 1.61% VSS; ir group passes | R12 |
| Top power on the workload | -- | 156.8 mW at TT (tiles 90.5, SRAM models and their allowance 41.6, own cells 24.7, of which clock 5.9) | R12 |
| Bus slew (review item R10) | 320 ps | 120.6 ps worst over 7,708 bus nets, every bit; `make check-bus-slew` passes (R11: 356.1 ps) | R12 |
| Flat timing, both netlists and every tile's SPEF | met | met at SS and TT in both modes (func SS setup +2.1 ps, hold +14.3 ps; R11 -146.9 ps); FF hold -1.8 ps at the 2 SI pins that sign-off reads, both modes | R12 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | R12 bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,758 synthesized, 40,506 placed, 49,362 routed | R12 |
| Tile outline | 46.224 x 125.820 um (locked goal 5,816 um2) | 5,815.9 um2, 57.8% | R02, R12 |
| Top outline | 588.06 x 294.03 um (locked goal 172,908 um2) | 588.06 x 294.03 um | R12 |
| SLVT share | at most 28% per level | tile 9.9%, top 0.1% (71 of 49,338 cells) | R08, R12 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R08, R12 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Clock latency at SS, top registers | -- | 600.5 - 737.2 ps, mean 660.5 ps; tile registers 606.2 - 672.5 ps | R12 |
| Clock gating in a stalled pass | plan: leakage and tree only | 71.3% of tile register clock cycles gated; engine 155.1 -> 89.6 mW at TT | R12 layout |

Closed:
- RTL of every unit at full size, `PIXELS` = 3 (run R01). RTL freeze is
  declared at commit `f58fde9`: no run since has called for an RTL
  change. From here on, an RTL change needs a reason from a report, a
  review finding or a failing test, written in its commit.
- Self-checking testbench of eleven runs from the specification, passing
  on the RTL and the netlists in sign-off, with the Python reference
  model's vectors replayed, and a twelfth run, `stall`, that holds the
  render stream back over a strip. Its checks of the stalled window (the
  held beat, the closed mask stream and every tile clock gate closed)
  are each seen to fail on an RTL patch (`make check-stall-case`, in
  CI). The stall run is not among sign-off's bench runs.
- The tile from RTL to GDS with its sign-off: SIGNOFF PASS with the
  release bars in run R12, which rebuilt it from an empty build folder
  to the same views. Its routed views (LEF, netlist, Liberty at SS, TT
  and FF, each written in a session of its own from constraints without
  a driving cell) take setup at a 100 ps input slew and hold at ideal
  input slew with the clock pin at its limit, and carry both limits.
  They are committed under `views/rdr_tile/`, and the top is built on
  them.
- The top's clock tree is designed from the floorplan (specification,
  section 8.3): trunk from the west pin to a hub, one branch and tap a
  region, a trunk of its own for the tile clock pins, tap and tile
  delays balanced, own drivers for every SRAM and tile clock pin. The
  tiles' registers are clocked at 606 - 673 ps at SS against the top's
  mean of 660.5 ps (R11: about 150 ps after the top's). Clock slew
  passes.
- Top setup is met in every mode and corner, and no pin is over the
  320 ps slew limit (run R12). The gather's reset register now stands
  beside `rst_n` (+104.1 ps at that port).
- The bus stage flops stand under their pins with their inverters, stage
  1 drives the north half with an INVx4, and the spine repeater is
  placed before global placement. Stage counts and pin order pass the
  bus check.
- The grid's M5-M8 stacks take at most 8 rows of cuts and the M8/M9
  mesh pitch is 5.4 um; the ir group passes at 1.94%.
- Mutants: every survivor of the top (3) and of the tile (4, besides one
  caught by `test=limits`) is proven equivalent by induction
  (`make check-mutant-proofs`, with bad cases). The tile's slot 3 proof
  rests on a node-word hold proven at the grid store, except two points
  that are argued (specification, section 11.4).
- The ten-cycle paths of the scan ports rest on a netlist check of each
  level (`make check-scan-paths`) and on protocol assertions in the scan
  shift simulation, each with a bad case.
- Clock gating is measured (`make clock-gating`, doc/power.rst section
  6, on R12's layout): in a stalled window every tile gate stays closed,
  and a tile draws 1.67 mW against 5.77 mW with the gates open.
- Hand-off views of both levels, committed under `views/` and equal to
  R12's build (sign-off's rebuilt check, run on them after the release
  run), `make tulle_rdr-handoff` for GDS, DEF and SPEF, and the
  integration notes with R12's figures.

Open:
- Top port skew: 73.1 ps at SS against 47.05 ps (515 of 1,502 port
  registers over), 67.0 ps at TT and 63.0 ps at FF (run R12; R11 passed
  at 37.8 ps). The tile trunk set the top's latency at about 660 ps at
  SS, whose 5% derate alone is 33 ps, and the bus stage 1 registers, set
  35 ps early for input hold, pull the mean down, so the bus stage 2
  registers stand past the limit. A faster trunk (upper metal) that
  brings the whole tree down, or taps set closer to the mean, is the
  next change.
- Top hold: -1.8 ps at FF on 2 SI pins of the gather's pixel registers
  (a scan path across the die), in both modes. The eco stage's Vt swaps
  passed over 7 SI and SE endpoints for want of setup room.
- Top slew at the tile pins: 2 tile inputs over the tile views' 100 ps
  limit at SS (worst 125.0 ps at `gen_tile[2].u_tile/tap_coef[34]`);
  no pin is over 320 ps.
- Hold buffers: the routed top holds 6,976 by instance name (R11's
  routed netlist 8,354, R10's 8,191), against the target of hundreds.
  The resizer's own messages, which earlier records quoted (3,155 for
  R11's tree), understate the count.
- Flat timing (own check) fails at FF only, on the same 2 SI pins
  (-1.8 ps, both modes); at SS and TT it passes in both modes.
- The tile interface check (`make check-tile-interface`, first run on
  R12) fails: against flat timing the tile views read input setup up to
  about 90 ps pessimistic (limit 50 ps; the views take setup at the
  100 ps input slew limit) and output hold up to 21.5 ps optimistic
  (limit 5 ps). Flat timing shows no miss at the tile pins at SS and TT;
  the cause of the optimism is not analysed yet.
- Repair after routing: the post-route repair stage
  (`make tulle_rdr-route_repair`) is not in the chain. In a session of
  its own the router reroutes every net from the incremental global
  route's guides (seen on the routed tile with no edit), so the stage
  costs a whole detailed route of the top, about 100 minutes. The eco
  stage's Vt swaps are the only repair after routing.
- The release run was not one uninterrupted `make signoff`: global
  routing was stopped once by a mistaken process kill and rerun from the
  tree's checkpoint, the command refused `--release` with `--record` in
  one run, and the top's figures were recorded again without drc on the
  same layout with R12's views and pending rows (commit `c4dfc4d`), since
  the full run's drc group, at about three windows a minute beside the
  other jobs, ended only after 2 hours. The own checks ran on the
  release layout, two of them with a chain trace that is fixed since
  (run record R12, section 4). `--release` was not run at the top, whose open items bar it.
- The top's clock insertion delay at SS rose from 506 to 660 ps, which
  the chip's tree must match (integration notes, section 3).
- The flow never reads the shift constraints; sign-off and flat timing
  time shift.

## Building

The flow is plain Yosys and OpenROAD Tcl driven by make, one script a
stage, with a checkpoint per stage under `build/LEVEL/`. A stage is
rebuilt when the content of its inputs changes.

| Command | Result |
|---|---|
| `make rdr_tile-final` | Tile through routing, the eco swaps, fill, extraction and GDS |
| `make rdr_tile-final_views` | Routed tile LEF, netlist and Liberty at SS, TT and FF |
| `make tulle_rdr-final` | Top through routing and GDS on the routed tile |
| `make tulle_rdr-check` | Floorplan and scan targets on the placed top |
| `make tulle_rdr-handoff` | Hand-off views of the routed top (LEF, Liberty at SS, TT and FF, netlists, GDS, DEF, SPEF) in `build/tulle_rdr/handoff/` |
| `make handoff-views` | Copies the abstracts and timing models of both levels into `views/`, which is committed |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at both, and the own checks |
| `make signoff RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile` | The same, with `--record` at the top and `--release` at the tile (the command takes one of the two in a run) |
| `make integration-figures` | Clock arrivals a corner and port slack by interface for the integration notes, after the top's sign-off |
| `make test` | The checks that CI runs |

Each level runs its stages at a fixed thread count (tile 4, top 12),
because placement and routing repeat exactly only at a fixed count.

The test command is `make test`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants,faults` at
the top (the goals group is left to the full run, because the die area
goal needs the layout) and `lock,design,bench,mutants` at the tile, the tile flow
through placement with its floorplan check and the bad cases of that
check and of the abstract's pin opening, and `signoff run --early` on
the placed tile and the synthesized top.

`make own-checks` runs the project's own checks on the routed levels
(floorplan and scan targets, scan shift and scan paths, four-state
reset, the mutant proofs, flat timing, the tile array, the top's timing
models against the routed top, the bus checks on the placed and the
routed top, and the IR split), each with its bad case. The hand-off
views and their checks are described in
[doc/handoff.rst](doc/handoff.rst).

## Tools

The project needs the installed EDA tools and the ORFS ASAP7 platform
where they lie (`$FLOW_HOME/platforms/asap7`): Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. Sign-off is the
machine's `signoff` command, configured in `signoff/`, and only its
SIGNOFF PASS counts as signed off. Python 3 with pytest runs the
reference model's tests.
