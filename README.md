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

![Routed top level, run R13](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. Release 1.0 is marked with open items
(`VERSION`, [doc/release_notes.rst](doc/release_notes.rst)); its release
run, R12, rebuilt both levels from an empty build folder with `make
signoff` on the flow of commit `26f616e` (RTL of `f58fde9`), and the
tile ended in SIGNOFF PASS with the release bars (`signoff run
--release`, 29 checks).

The top was rebuilt after the release in run R13, from R12's placement,
on the flow of commit `06b818b`, and its views under `views/tulle_rdr/`
are R13's. Its sign-off run of every group but drc recorded its figures
into `runs/signoff.csv` (`--record`) and ended in SIGNOFF PARTIAL: 28
groups passed, and slack and clocks are open with every failure on the
pending list. The port skew and the slew at the tile inputs, open in
R12, now pass. What is left open is hold at FF (-2.2 ps at 8 gather
inputs behind tile outputs) and the clock slew at the two scan chain
ends that the flow moved up the tree to meet the port skew limit
(134.6 ps at TT against 60). DRC was not judged on R13: its drc group, run beside the other jobs on
3 cores, had read 52 of the 354 windows in 53 minutes and was stopped so
that the own checks could finish; R12's layout was clean. Every top miss is in
`signoff/pending` with its figure and cause, and in the table below.
RTL freeze is declared at commit `f58fde9`.

R13 changed the top's flow only from the tree on. The tap balance keeps
its first target and runs until it settles, the bus input tap is set
15 ps early instead of 35, late registers on port paths move up one
tree level, hold repair may use the kit's delay cells (2,925 hold
buffers instead of 6,976), tile inputs with a slow estimated slew get a
buffer at the pin, and the eco stage slows a hold path's launching
register and strengthens the drivers of slow pins. The tile interface
check now reads pin slack without CRPR and with one port reference in
both roles, which removed its false pessimism; the views' own faults
that it shows are described in the flat timing notes, section 7.

The targets and the measured results are given in the following table.
Figures of R13 come from commit `06b818b` and those of R12 from commit
`26f616e`. The tile's layout is that of run R08 (commit `a273cad`): R12
rebuilt it and its views equal the committed ones.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 29 checks, `--release` | R12 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08, R12 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08, R12 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08, R12 |
| Top sign-off | SIGNOFF PASS | not signed off: slack (hold at FF) and clocks (clock slew at 2 pins) open; every other group passes, drc not judged on R13 | R13 |
| Top setup, sign-off | met in every mode and corner | met: worst +5.9 ps at SS (`rnd_ready`), every endpoint | R13 |
| Top hold, sign-off | met in every mode and corner | FF -2.2 ps, 8 endpoints (gather inputs behind tile outputs), both modes; SS and TT met | R13 |
| Top slew | Liberty 320 ps, tile pins 100 ps | met: worst 300.1 ps at FF; tile inputs at most 95.6 ps at SS (R12: 125.0 ps) | R13 |
| Top clock slew | 60 ps at TT | 134.6 ps at 2 of 6,096 clock pins (scan chain ends moved up the tree), the rest met | R13 |
| Top port skew | 47.05 ps | 35.7 ps at SS, 31.7 ps at TT, 37.2 ps at FF (R12: 73.1 ps at SS) | R13 |
| Top detailed routing | no violation | 0 after 8 iterations, 81.6 minutes at 12 threads, 29.0 GB | R13 |
| Top hold buffers | hundreds | 2,925 `HB4xp67` (R12: 6,976 `BUFx2`): bus stage 1 1,024, SRAM inputs 836, staging registers 379, mask stream 248 | R13 |
| Top DRC | clean | R12: clean on the deck's 354 windows (142,809 markers in 16 rules that stock blocks break too, not judged); R13 not judged | R12 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R13 |
| Top static IR drop | 2.0% | 1.94% VDD (13.6 mV), 1.61% VSS; ir group passes | R13 |
| Top power on the workload | -- | 156.4 mW at TT (tiles 90.5, SRAM models and their allowance 41.6, own cells about 24.2, of which clock 5.9) | R13 |
| Bus slew (review item R10) | 320 ps | 120.6 ps worst over 7,708 bus nets, every bit; `make check-bus-slew` passes (R11: 356.1 ps) | R12 |
| Flat timing, both netlists and every tile's SPEF | met | met at SS and TT in both modes (func SS setup +4.0 ps, hold +10.3 ps); FF hold -8.2 ps at 31 gather inputs behind tile outputs, both modes | R13 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | R12 bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,734 synthesized, 40,506 placed (R12), 46,718 routed | R13 |
| Tile outline | 46.224 x 125.820 um (locked goal 5,816 um2) | 5,815.9 um2, 57.8% | R02, R12 |
| Top outline | 588.06 x 294.03 um (locked goal 172,908 um2) | 588.06 x 294.03 um | R12 |
| SLVT share | at most 28% per level | tile 9.9%, top 0.2% (108 of 46,694 cells) | R08, R13 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R08, R12 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Clock latency at SS, top registers | -- | 606.1 - 758.3 ps, mean 670.5 ps; tile registers 608.2 - 696.9 ps | R13 |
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
  delays balanced until the balance settles, own drivers for every SRAM
  and tile clock pin. The tiles' registers are clocked at 608 - 697 ps
  at SS against the top's mean of 670.5 ps (run R13).
- Top port skew is met at every corner (35.7 ps at SS against 47.05 ps,
  run R13; R12 73.1 ps): the bus input tap is set 15 ps early instead of
  35, and late registers on port paths move up the tree.
- Top setup is met in every mode and corner, and no pin is over its slew
  limit: the tile inputs read at most 95.6 ps against 100 ps (R12: 125.0
  ps) with a buffer at every tile input whose estimated slew exceeds
  55 ps, and no other pin is over 320 ps after the eco's driver swaps
  (run R13). The gather's reset register stands beside `rst_n`.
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
- Hand-off views of both levels, committed under `views/`: the tile's
  equal to R12's rebuild, the top's equal to R13's build (sign-off's
  rebuilt check), `make tulle_rdr-handoff` for GDS, DEF and SPEF, and
  the integration notes with R13's timing and clock figures.

Open:
- Top hold: -2.2 ps at FF on 8 D pins of the gather's pixel registers
  behind tile outputs (`gen_tile[3].u_tile/pix_data[4]` to
  `gather_pix_data[112]`), in both modes (run R13). Their paths hold
  only `HB4xp67` R hold buffers and start inside a tile, so the eco's Vt
  swaps find no cell to slow; R12's two SI misses are gone.
- Top clock slew: 134.6 ps at TT against 60 ps at 2 of 6,096 clock pins
  (`gather_pix_data[289]` and `[290]`, the last flops of scan chain 13).
  The flow moved them from their leaf onto the branch net that feeds it
  to meet the port skew limit, and the far end of that net sees this
  slew. A driver of their own fed from that net put them 29 ps late at
  the tree and was not adopted.
- Hold buffers: 2,925 `HB4xp67` in R13's routed netlist (R12: 6,976
  `BUFx2`), against the target of hundreds. Most delay the bus and mask
  inputs, whose hold check runs from the reference register's early
  clock to the capturing register's late one over about 420 ps of
  latency at FF, and the SRAM inputs, which need about 50 ps of hold.
- DRC of R13: not judged (52 of 354 windows read when the run was
  stopped, see above). R13 keeps R12's floorplan, grid and placement up
  to the tree and differs in the cells placed after it (delay cells, tile
  input buffers) and in all routing, so R12's clean DRC does not carry
  over. The next sign-off run must include drc alone on the machine.
- Flat timing (own check) fails at FF only: hold -8.2 ps at 31
  endpoints in both modes (worst `gather_pix_data[112]`, behind
  `gen_tile[3].u_tile/pix_data[4]`), where sign-off on the tile views
  reads -2.2 ps at 8. The views' clock to output arcs come from the
  tile's late arrival, and its early arrival lies 6 to 11 ps lower at FF
  (flat timing notes, section 7), so sign-off's hold at the tile outputs
  is optimistic. At SS and TT flat timing passes in both modes (func SS
  setup +4.0 ps, hold +10.3 ps; inside the tiles +6.3 and +19.1 ps).
- Tile interface check, views' Liberty against flat timing
  (`check-tile-interface`), and the own checks of Liberty views, IR
  split and bus slew: not run on R13. Their runs were cut off with the
  machine that held R13's build, so R12's results stand for them (the
  tile interface check fails on R12, see `signoff/pending`).
- Repair after routing: the post-route repair stage
  (`make tulle_rdr-route_repair`) is not in the chain. In a session of
  its own the router reroutes every net from the incremental global
  route's guides (seen on the routed tile with no edit), so the stage
  costs a whole detailed route of the top, about 100 minutes. The eco
  stage's Vt swaps are the only repair after routing.
- R13 is not a clean rebuild: it started from R12's checkpoints up to
  placement (whose inputs were unchanged), and its eco and finish stages
  were run four times on the same route while their swaps were fixed.
  The top's `--release` was not run, since its open items bar it.
- The top's clock insertion delay at SS is about 670 ps (R11: 506 ps),
  which the chip's tree must match (integration notes, section 3), and
  `rnd_ready` and `rst_n` keep only 5.9 and 6.0 ps of setup margin at SS.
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
