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

![Routed top level, run R15](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

Run R15 (record [runs/r15_views.rst](runs/r15_views.rst)) wrote the
tile's views again with the derates in their checks and each corner's
clock to output arcs at the edge that binds there, and rebuilt the top
on them from its floorplan. The tile ends in SIGNOFF PASS with the
release bars on those views. The top's sign-off run of R15, made by one
`make -j5 signoff RECORD_LEVELS=tulle_rdr` in the build that holds the
tile's run, with the own checks beside it, ends in SIGNOFF FAIL on two
groups: electrical (162 pins at FF, 97 at SS, over the 320 ps slew
limit on three placement buffer nets whose routed wire is too resistive
for their 60 to 114 clustered sinks) and clocks (one port register
66.7 ps before the mean at SS against 47.05 ps, moved there after global
routing). Every other group passes, setup and hold among them (+14.8 ps
and +2.0 ps). The own checks pass except the tile interface check, which
fails on one tile input's slew in flat timing (103.4 ps against 100 ps);
no pin reads the views optimistic beyond its limits any more.
`runs/signoff.csv` holds the figures of R15's top run; its tile rows
come from an earlier record run of the same layout, and R15's tile run,
made with the release bars and so not recorded, read the same setup,
hold and power. The committed views are R15's, so the repository's top stands at SIGNOFF
FAIL until the top is repaired or rebuilt. The flow changes made after
the run (late port registers move to leaf nets alone, the eco holds
tile inputs to 80 ps) are described in the record, section 5, and have
not been run through routing; the slew nets wait for a repair after
routing.

Run R14 (record [runs/r14_release.rst](runs/r14_release.rst)), on the
earlier tile views, rebuilt both levels from an empty build folder and
ended in SIGNOFF PASS at both, the top on its second record run in a
second clone. Release 1.0 is marked with open items (`VERSION`,
[doc/release_notes.rst](doc/release_notes.rst)); its release run, R12,
rebuilt both levels from an empty build folder with `make signoff` on
the flow of commit `26f616e` (RTL of `f58fde9`). RTL freeze is declared
at commit `f58fde9`.

R15 changed the views stage and the top's tile capture hold margin
(20 ps to 14 ps, since the views now carry the early clock to output
arc at TT and FF), and runs the own checks in four lanes under
`make -j`. The hold buffers fell from 3,402 to 3,145, and the hold
repair after global routing mended the reset registers behind `rst_n`
that R14 had left at -4.5 ps.

The targets and the measured results are given in the following table.
Figures of R15 come from commit `aebb59e` (views stage and top flow;
the top's hand-off views of `32be170`), those of R14 from commits
`8799071` (flow to routing) and `4253b1c` (eco and finish), those of R13
from `06b818b` and those of R12 from `26f616e`. The tile's layout is
that of run R08 (commit `a273cad`): R12 and R14 rebuilt it, and R15
wrote its views again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 29 checks, `--release`, on the R15 views | R15 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08, R14, R15 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08, R14, R15 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08, R14 |
| Top sign-off | SIGNOFF PASS | FAIL on electrical (slew, three nets) and clocks (port skew, one register); every other group passes. R14, on the earlier tile views: PASS | R15 |
| Top setup, sign-off | met in every mode and corner | met: worst +14.8 ps at SS (`grid_load_data[8]` to `resp_data[30]`) | R15 |
| Top hold, sign-off | met in every mode and corner | met: worst +2.0 ps at FF (`u_aligner.window[322]` to `tile_win_pixels[322]`), +7.4 ps TT, +15.6 ps SS, both modes | R15 |
| Top slew | Liberty 320 ps, tile pins 100 ps | missed: 162 pins at FF (up to 376.8 ps), 111 at TT, 97 at SS (up to 337.4 ps), all on the nets of three placement buffers; tile pins met on the views | R15 |
| Top clock slew | 60 ps at TT | met at every clock pin (R13: 134.6 ps at 2 pins) | R15 |
| Top port skew | 47.05 ps | missed at one of 1,503 registers: `u_parser.msk_data_pin[102]` 66.7 ps before the mean at SS (R14 met) | R15 |
| Top detailed routing | no violation | 0 after 8 iterations, 85.4 minutes at 12 threads, 27.9 GB | R15 |
| Top hold buffers | hundreds | 3,145 (R14: 3,402): bus stage 1 1,024, SRAM inputs 836.7, staging registers 376.8, mask stream 248, gather data inputs 244, gather scan inputs 85.8 | R15 |
| Top DRC | clean | clean on the deck's 354 windows of 1,770 (140,565 markers in 16 rules that stock blocks break too, not judged) | R15 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R15 |
| Top static IR drop | 2.0% | ir group passes (R13: 1.94% VDD, 1.61% VSS) | R15 |
| Top power on the workload | -- | 156.4 mW at TT (R14 and R13: 156.4 mW; tiles 90.5, SRAM models and their allowance 41.6, own cells about 24.2 in R13) | R15 |
| Bus slew (review item R10) | 320 ps | 124.3 ps worst over 6,725 bus nets, every bit; `make check-bus-slew` passes (R11: 356.1 ps) | R15 |
| Flat timing, both netlists and every tile's SPEF | met | met at every corner in both modes: func SS setup +6.3 ps (inside a tile), hold +15.6 ps; FF hold +2.0 ps, the path and figure that sign-off reads on the views; inside the tiles hold +6.2 ps at FF | R15 |
| Tile views against flat timing | no optimism beyond 5 ps (40 ps for the outputs' other check) | none beyond the limits at SS and FF; fails on one tile input's flat slew, 103.4 ps against the views' 100 ps (R14: optimistic up to 15.8 ps at 1,817 pin checks) | R15 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | R14 bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,734 synthesized, 40,559 placed, 46,969 routed | R15 |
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
  them. Since run R15 their setup and hold checks carry the derates, and
  each corner's clock to output arcs hold the arrival of the edge that
  binds there (late at SS, early at TT and FF); the tile interface check
  reads no pin optimistic beyond its limits (flat timing notes,
  section 7).
- The top's clock tree is designed from the floorplan (specification,
  section 8.3): trunk from the west pin to a hub, one branch and tap a
  region, a trunk of its own for the tile clock pins, tap and tile
  delays balanced until the balance settles, own drivers for every SRAM
  and tile clock pin. The tiles' registers are clocked at 604 - 665 ps
  at SS against the top's mean of 651.4 ps (run R14).
- Top clock slew is met at every clock pin (runs R14 and R15; R13 read
  134.6 ps at two pins). Port skew was met in R14 (R12: 73.1 ps): the
  bus input tap is set 15 ps early instead of 35, and late registers on
  port paths move to a nearby clock net of the same gate whose arrival
  is nearer the mean, with a reach and a sink bound.
- Top hold is met in every mode and corner at sign-off (run R15, worst
  +2.0 ps at FF, the same path and figure as in flat timing), with the
  registers behind tile outputs repaired to 14 ps of hold uncertainty
  (R14: 20 ps, before the views carried the early arcs).
- Top setup is met in every mode and corner (run R15, +14.8 ps at SS).
  The tile inputs read at most 100 ps on the views with a buffer at
  every tile input whose estimated slew exceeds 55 ps and the eco's
  swaps above 90 ps. The gather's reset register stands beside `rst_n`.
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
  and the top's equal to R15's build (sign-off's rebuilt check passes at
  both), `make tulle_rdr-handoff` for GDS, DEF and SPEF, and the
  integration notes with R14's timing and clock figures.

Open:
- Top sign-off of R15: SIGNOFF FAIL on two groups. Slew: 162 pins at FF
  (97 at SS) over 320 ps on the nets of three placement buffers, whose
  60 to 114 sinks sit in clusters of about 20 by 14 um, where the routed
  wire is too resistive (one net: 25.6 fF, 10.8 kOhm); the estimates at
  global routing had passed them. Port skew: one register 66.7 ps
  before the mean at SS, moved after global routing onto the net that
  fed its leaf buffer. The late register move now takes leaf nets alone,
  and the eco holds tile inputs to 80 ps; neither change has been run
  through routing. A bound on fan-out before routing cost 29 to 42 ps
  of setup at placement and was not kept, so the slew nets wait for a
  repair after routing. Both misses have rows in `signoff/pending`.
- One `make signoff` from a clean checkout that signs off both levels:
  R15 ran `make -j5 signoff` in one build with both levels and the own
  checks, but on the tile's stages from R14's build, and the top failed.
- Tile interface check (`check-tile-interface`, own check): fails on
  R15 at SS on one pin alone, the flat slew of
  `gen_tile[10].u_tile/tap_coef[44]` (103.4 ps against the views'
  100 ps; 90 ps on the views after the eco). No pin reads the views
  optimistic beyond the limits.
- Hold buffers: 3,145 in R15's routed netlist (R14: 3,402, R13: 2,925,
  R12: 6,976 `BUFx2`), against the target of hundreds. Most delay the
  bus and mask inputs, whose hold check runs from the reference
  register's early clock to the capturing register's late one over about
  410 ps of latency at FF, and the SRAM inputs, which need about 50 ps of
  hold.
- Repair after routing: the post-route repair stage
  (`make tulle_rdr-route_repair`) is not in the chain. In a session of
  its own the router reroutes every net from the incremental global
  route's guides (seen on the routed tile with no edit), so the stage
  costs a whole detailed route of the top, about 100 minutes. The eco
  stage's Vt swaps are the only repair after routing.
- The top's clock insertion delay at SS is about 651 ps (R14; R11:
  506 ps), which the chip's tree must match (integration notes,
  section 3). The integration notes' port figures are R14's.
- The top's timing models (hand-off) carry no derate in their checks,
  unlike the tile's since R15 (hand-off notes, section 3).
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
| `make -j5 signoff` | Both levels from a clean checkout to GDS, `signoff run` at both (eight jobs, `SIGNOFF_JOBS`), and the own checks in four lanes beside the top's run |
| `make -j5 signoff RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile` | The same, with `--record` at the top and `--release` at the tile (the command takes one of the two in a run) |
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
routed top, the IR split and the tile views against flat timing), each
with its bad case, in four lanes that `make -j` runs side by side. The
hand-off
views and their checks are described in
[doc/handoff.rst](doc/handoff.rst).

## Tools

The project needs the installed EDA tools and the ORFS ASAP7 platform
where they lie (`$FLOW_HOME/platforms/asap7`): Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. Sign-off is the
machine's `signoff` command, configured in `signoff/`, and only its
SIGNOFF PASS counts as signed off. Python 3 with pytest runs the
reference model's tests.
