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

![Routed top level, run R17](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

Run R17 (record [runs/r17_release.rst](runs/r17_release.rst)) rebuilt
both levels from an empty build folder with one command, `make -j5
signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`,
started on commit `dd26b7a`, its eco and later stages on `806df7f`.
Both levels end in SIGNOFF PASS: the tile with the release bars, its
views equal to the committed ones, and the top with `--record` (setup
+3.3 ps, hold +2.2 ps at FF, 156.38 mW at TT, drc clean). All 24 own
checks pass, flat timing among them, and `signoff/pending` holds no
row. The figures of `runs/signoff.csv` and the committed views are
R17's. The make command ended in error only on its last test of the
verdict lines, which is mended. Sections below that cite R16 or
earlier runs give those runs' figures.

Run R16 (record [runs/r16_release.rst](runs/r16_release.rst)) rebuilt
both levels from an empty build folder with `make -j5 signoff
RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`, in two make commands
in one build: the top's eco stage stopped in OpenROAD on a freed timing
path and was mended between them. The tile ends in SIGNOFF PASS with
the release bars, its views equal to the committed ones. The top's
global routing stage now splits nets of more than 48 sinks that have
setup room, and R15's two misses are gone: slew is met at every pin
(R15: 162 pins over on three placement buffer nets) and the port skew
reads 33.7 ps against 47.05 ps. The top's sign-off run ends in SIGNOFF
FAIL on two pins: hold at FF, -3.1 ps from `scan_in[13]` to its chain's
first register, and clock slew at TT, 67.7 ps against 60 at one
register that the tree builder hung on a leaf 42.9 um away. Every other
group passes, setup among them (+5.9 ps). The own checks pass except
flat timing, which reads the scan and reset inputs' hold 7 ps worse than
sign-off (-12.7 ps at FF, 15 endpoints). `runs/signoff.csv` holds the
figures of R16's top run; its tile rows come from an earlier record run
of the same layout. The committed views are R16's, so the repository's
top stands at SIGNOFF FAIL, with both misses and the flat timing check
on the pending list. Two flow changes made after the run (registers far
from their leaf driver move or get a driver of their own; the repairs
hold the scan and reset inputs' registers to 24 ps of hold uncertainty)
have been run through routing and the eco in a scratch folder only,
where the flow's timing reads +2.2 ps of hold at FF (record, section 5).

Run R15 (record [runs/r15_views.rst](runs/r15_views.rst)) wrote the
tile's views again with the derates in their checks and each corner's
clock to output arcs at the edge that binds there, and rebuilt the top
on them; its top failed on slew at three nets and on one port register's
skew.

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
Figures of R16 come from commits `ca30c61` (flow to routing, on the
tile views of R15) and `1c187f6` (eco and finish; the top's hand-off
views of `f6965f6`), those of R15 from commit `aebb59e` (views stage and top flow;
the top's hand-off views of `32be170`), those of R14 from commits
`8799071` (flow to routing) and `4253b1c` (eco and finish), those of R13
from `06b818b` and those of R12 from `26f616e`. The tile's layout is
that of run R08 (commit `a273cad`): R12, R14 and R16 rebuilt it, and R15
wrote its views again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 29 checks, `--release`, rebuilt from an empty build folder to the committed views | R15, R16 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08, R14, R15, R16 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08, R14, R15, R16 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08, R14 |
| Top sign-off | SIGNOFF PASS | FAIL on slack (hold, one pin) and clocks (clock slew, one pin); every other group passes. R14, on the earlier tile views: PASS | R16 |
| Top setup, sign-off | met in every mode and corner | met: worst +5.9 ps at SS (`tile_rst_n[7]` to a tile's `rst_n`; R15 +14.8 ps) | R16 |
| Top hold, sign-off | met in every mode and corner | missed at FF: -3.1 ps at 1 of 17,097 endpoints (`scan_in[13]` to `tile_tap_coef[389]/SI`), both modes; +5.8 ps TT, +2.5 ps SS (R15: met, +2.0 ps at FF) | R16 |
| Top slew | Liberty 320 ps, tile pins 100 ps | met at every pin, corner and mode: worst a tile input, 90.5 ps at SS (R15: 162 pins over at FF on three placement buffer nets) | R16 |
| Top clock slew | 60 ps at TT | missed at 1 of 6,096 pins: 67.7 ps at `tile_win_pixels[16]`, 42.9 um from its leaf driver (R15: met) | R16 |
| Top port skew | 47.05 ps | met: 33.7 ps at SS, 32.6 ps TT, 32.2 ps FF (R15: 66.7 ps at one register) | R16 |
| Top detailed routing | no violation | 0 after 8 iterations, 78.4 minutes at 12 threads, 28.8 GB | R16 |
| Top hold buffers | hundreds | 3,137 (R15: 3,145): bus stage 1 1,024, SRAM inputs 824.5, staging registers 382.2, gather data inputs 268, mask stream 248, gather scan inputs 99.3 | R16 |
| Top DRC | clean | clean on the deck's 354 windows of 1,770 (141,913 markers in 16 rules that stock blocks break too, not judged) | R16 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R16 |
| Top static IR drop | 2.0% | ir group passes (R13: 1.94% VDD, 1.61% VSS) | R16 |
| Top power on the workload | -- | 156.4 mW at TT (R15, R14 and R13: 156.4 mW; tiles 90.5, SRAM models and their allowance 41.6, own cells about 24.2 in R13) | R16 |
| Bus slew (review item R10) | 320 ps | 129.8 ps worst over 6,723 bus nets, every bit; `make check-bus-slew` passes (R15: 124.3 ps; R11: 356.1 ps) | R16 |
| Flat timing, both netlists and every tile's SPEF | met | setup met (func SS +6.3 ps, inside a tile); hold missed on the scan and reset inputs' paths, -12.7 ps at FF (15 endpoints) and -6.5 ps at TT (1), read about 7 ps worse than sign-off from another reference register; inside the tiles hold +6.2 ps at FF (R15: met) | R16 |
| Tile views against flat timing | no optimism beyond 5 ps (40 ps for the outputs' other check) | none beyond the limits at SS and FF, flat slew within the views' 100 ps; `check-tile-interface` passes (R15: one input at 103.4 ps) | R16 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | R14 bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,734 synthesized, 40,510 placed, 47,334 routed | R16 |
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
  release bars in runs R12, R14 and R16, each of which rebuilt it from an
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
- Top port skew is met (run R16: 33.7 ps at SS against 47.05; R12:
  73.1 ps): the bus input tap is set 15 ps early instead of 35, and late
  registers on port paths move to a nearby leaf net of the same gate
  whose arrival is nearer the mean, with a reach and a sink bound.
- Top slew is met at every pin in every mode and corner (run R16; R15
  read 376.8 ps at FF on three placement buffer nets): after global
  routing, nets of more than 48 sinks with setup room are split into
  groups of at most 32 behind buffers of their own (specification,
  section 8.3).
- Top setup is met in every mode and corner (run R16, +5.9 ps at SS).
  Hold was met in R14 and R15 (+2.0 ps at FF) and misses at one pin in
  R16 (open list).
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
  and the top's equal to R16's build (sign-off's rebuilt check passes at
  both), `make tulle_rdr-handoff` for GDS, DEF and SPEF, and the
  integration notes with R14's timing and clock figures.

Open:
- R16's open items (hold and clock slew at one pin each, flat timing on
  the scan and reset inputs, one unbroken `make signoff`) are met in
  R17 (record R17).
- Hold buffers: 3,169 in R17's routed netlist (R16: 3,137, R15: 3,145, R14: 3,402, R13: 2,925,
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
| `make -j5 signoff COPY_VIEWS=1 ...` | The same, with the built views of both levels copied into `views/` before the top's sign-off, for a run whose views are to be committed |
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
