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

![Routed top level, run R14](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

Both levels end in SIGNOFF PASS in run R14 (the top on its second
record run, below); the own tile interface check still fails, and the
two levels were signed off in two clones rather than by one `make
signoff`. Release 1.0 is marked with open items
(`VERSION`, [doc/release_notes.rst](doc/release_notes.rst)); its release
run, R12, rebuilt both levels from an empty build folder with `make
signoff` on the flow of commit `26f616e` (RTL of `f58fde9`).

Run R14 rebuilt both levels again from an empty build folder, at the
pinned thread counts, on the flow of commit `8799071` up to routing and
of commit `4253b1c` for the top's eco and finish stages (run record
[runs/r14_release.rst](runs/r14_release.rst)). The tile came out equal
to its committed views and ended in SIGNOFF PASS with the release bars
(`signoff run --release`, 28 checks). The top's sign-off run of R14
with `--record` ended in SIGNOFF FAIL with 29 groups passed and one
failed, levels: the tile's own sign-off run had been made in the first
clone of R14 and only its verdict was carried into the clone that
signed off the top, so the command found no run of the tile that had
judged its GDS. Every other group passes, with no pending row left for
it: setup and hold in both modes at every corner, slew and capacitance,
the clocks group with the port skew and clock slew limits, DRC on the
deck's 354 windows, LVS, IR, power, bench, equivalence and the rest.
A run of the levels and power groups alone (`--only`, so no sign-off)
with the tile's run folder copied into that build passed levels and read
156.4 mW at TT. A second full run of the top's sign-off with `--record`, in the
same build with the tile's run folder present, then ended in SIGNOFF
PASS, and `runs/signoff.csv` holds its figures.
The own checks on R14 pass except the tile interface check.
RTL freeze is declared at commit `f58fde9`.

R14 changed the top's flow from the tree on. Late registers on port
paths move to the nearest clock net of the same gate and polarity whose
arrival brings them within 25 ps of the mean, within 30 um after the
tree and 70 um after global routing and up to 24 sinks a net, in place
of R13's move up the tree, which had put two scan chain ends at the far
end of a branch net (134.6 ps of clock slew at TT). The hold repairs
hold the 592 registers that capture tile outputs to 20 ps of hold
uncertainty instead of 8, for routing's loss and the tile views'
optimism on those paths (R13: -2.2 ps at sign-off, -8.2 ps flat). The
eco stage may move a hold buffer from R to L and holds tile inputs to
90 ps, after R14's first eco left three pins over their slew limits.

The targets and the measured results are given in the following table.
Figures of R14 come from commits `8799071` (flow to routing) and
`4253b1c` (eco and finish), those of R13 from `06b818b` and those of R12
from `26f616e`. The tile's layout is that of run R08 (commit `a273cad`):
R12 and R14 rebuilt it, and its views equal the committed ones.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 28 checks, `--release` | R14 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08, R14 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08, R14 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08, R14 |
| Top sign-off | SIGNOFF PASS | PASS on the second record run, with the tile's run folder in the build (the first failed levels alone without it) | R14 |
| Top setup, sign-off | met in every mode and corner | met: worst +3.3 ps at SS (`rnd_ready` to `rnd_data[16]`) | R14 |
| Top hold, sign-off | met in every mode and corner | met: worst +2.6 ps at FF (`u_aligner.window[70]` to `tile_win_pixels[70]`), +11.2 ps TT, +19.3 ps SS, both modes | R14 |
| Top slew | Liberty 320 ps, tile pins 100 ps | met: tile inputs at most 97.4 ps at SS; the first eco's three misses (333.6 ps, 101.9 ps) fixed by the eco's swaps | R14 |
| Top clock slew | 60 ps at TT | met at every clock pin (R13: 134.6 ps at 2 pins) | R14 |
| Top port skew | 47.05 ps | met (clocks group passes; R13: 35.7 ps at SS) | R14 |
| Top detailed routing | no violation | 0 after 8 iterations, 95.3 minutes at 12 threads, 28.1 GB | R14 |
| Top hold buffers | hundreds | 3,402 `HB4xp67` (R13: 2,925): bus stage 1 1,024, SRAM inputs 836.5, staging registers 378.7, gather scan inputs 376.2, mask stream 248, gather data inputs 219 | R14 |
| Top DRC | clean | clean on the deck's 354 windows of 1,770 (140,645 markers in 16 rules that stock blocks break too, not judged) | R14 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R14 |
| Top static IR drop | 2.0% | ir group passes (R13: 1.94% VDD, 1.61% VSS) | R14 |
| Top power on the workload | -- | 156.4 mW at TT (R13: 156.4 mW; tiles 90.5, SRAM models and their allowance 41.6, own cells about 24.2 in R13) | R14 |
| Bus slew (review item R10) | 320 ps | 141.0 ps worst over 6,725 bus nets, every bit; `make check-bus-slew` passes (R11: 356.1 ps) | R14 |
| Flat timing, both netlists and every tile's SPEF | met | met at every corner in both modes: func SS setup +4.2 ps, hold +19.1 ps; FF hold +2.6 ps; inside the tiles setup +6.3 ps, hold +6.2 ps at FF (R13: FF hold -8.2 ps) | R14 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | R14 bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,734 synthesized, 40,506 placed, 47,185 routed | R14 |
| Tile outline | 46.224 x 125.820 um (locked goal 5,816 um2) | 5,815.9 um2, 57.8% | R02, R14 |
| Top outline | 588.06 x 294.03 um (locked goal 172,908 um2) | 588.06 x 294.03 um | R12 |
| SLVT share | at most 28% per level | tile 9.9%, top 0.2% (R13: 108 of 46,694 cells) | R08, R13 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R08, R12 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Clock latency at SS, top registers | -- | 580.5 - 726.9 ps, mean 651.4 ps; tile registers 603.6 - 664.6 ps | R14 |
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
  release bars in runs R12 and R14, each of which rebuilt it from an
  empty build folder to the same views. Its routed views (LEF, netlist, Liberty at SS, TT
  and FF, each written in a session of its own from constraints without
  a driving cell) take setup at a 100 ps input slew and hold at ideal
  input slew with the clock pin at its limit, and carry both limits.
  They are committed under `views/rdr_tile/`, and the top is built on
  them.
- The top's clock tree is designed from the floorplan (specification,
  section 8.3): trunk from the west pin to a hub, one branch and tap a
  region, a trunk of its own for the tile clock pins, tap and tile
  delays balanced until the balance settles, own drivers for every SRAM
  and tile clock pin. The tiles' registers are clocked at 604 - 665 ps
  at SS against the top's mean of 651.4 ps (run R14).
- Top port skew and clock slew are met at every corner and clock pin
  (run R14; R12 read 73.1 ps of port skew, R13 134.6 ps of clock slew at
  two pins): the bus input tap is set 15 ps early instead of 35, and late
  registers on port paths move to a nearby clock net of the same gate
  whose arrival is nearer the mean, with a reach and a sink bound.
- Top hold is met in every mode and corner at sign-off (run R14, worst
  +2.6 ps at FF), with the registers behind tile outputs repaired to
  20 ps of hold uncertainty (R13: -2.2 ps at 8 gather inputs).
- Top setup is met in every mode and corner, and no pin is over its slew
  limit: the tile inputs read at most 97.4 ps against 100 ps (R12: 125.0
  ps) with a buffer at every tile input whose estimated slew exceeds
  55 ps and the eco's swaps above 90 ps, and no other pin is over 320 ps
  after the eco's driver swaps (run R14). The gather's reset register
  stands beside `rst_n`.
- The bus stage flops stand under their pins with their inverters, stage
  1 drives the north half with an INVx4, and the spine repeater is
  placed before global placement. Stage counts and pin order pass the
  bus check.
- The grid's M5-M8 stacks take at most 8 rows of cuts and the M8/M9
  mesh pitch is 5.4 um; the ir group passes (R13: 1.94%, R14 passes).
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
  equal to R14's rebuild, the top's equal to R14's build (sign-off's
  rebuilt check), `make tulle_rdr-handoff` for GDS, DEF and SPEF, and
  the integration notes with R14's timing and clock figures.

Open:
- One `make signoff` from a clean checkout that signs off both levels in
  one build and runs the own checks in it: R14 ran the top's eco twice
  and signed off the top in a second clone, with the tile's run copied
  in from the first.
- Tile interface check (`check-tile-interface`, own check): fails on
  R14 at SS and FF. Against flat timing the tile views read slack at the
  tile outputs optimistic by more than 5 ps at 1,328 pin checks at SS
  and 489 at FF (11.1 ps the most among those listed). The views' faults
  (no derate in the checks, clock to output arcs from the late clock
  arrival) are described in the flat timing notes, section 7; correcting
  them means writing the tile's views again and rebuilding the top on
  them. Until then the top's hold repair holds the registers behind tile
  outputs to 20 ps of hold uncertainty, and flat timing passes.
- Hold buffers: 3,402 `HB4xp67` in R14's routed netlist (R13: 2,925,
  R12: 6,976 `BUFx2`), against the target of hundreds. Most delay the
  bus and mask inputs, whose hold check runs from the reference
  register's early clock to the capturing register's late one over about
  410 ps of latency at FF, the SRAM inputs, which need about 50 ps of
  hold, and the gather's registers (595), which the tile capture margin
  holds to 20 ps on their scan inputs too.
- The flow's own timing after the eco reads -5.5 ps of hold at FF at the
  16 tile reset registers and the aligner's, behind `rst_n`, where
  sign-off and flat timing read the `rst_n` interface met (+4.1 ps).
  The flow times the port budgets against a single reference register
  near the mean arrival, sign-off against the mean itself. Hold repair
  after global routing did not mend them (RSZ-0064, cause not found).
- Repair after routing: the post-route repair stage
  (`make tulle_rdr-route_repair`) is not in the chain. In a session of
  its own the router reroutes every net from the incremental global
  route's guides (seen on the routed tile with no edit), so the stage
  costs a whole detailed route of the top, about 100 minutes. The eco
  stage's Vt swaps are the only repair after routing.
- The top's clock insertion delay at SS is about 651 ps (R11: 506 ps),
  which the chip's tree must match (integration notes, section 3), and
  `rnd_ready` keeps only 3.3 ps of setup margin at SS, `rst_n` and
  `scan_in` only 4.1 and 4.8 ps of hold margin at FF.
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
