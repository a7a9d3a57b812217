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

![Routed top level, run R18](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

Run R18 (record [runs/r18_release.rst](runs/r18_release.rst)) rebuilt
both levels from an empty build folder on another machine with `make
-j5 signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`,
started six times in one build: the tile and the top's placement on
commit `5b5d213` (equal to R17's), the top from its tree stage on the
flow of commit `3157f39` and from its eco stage on `66abfde`. That flow feeds each SRAM's clock driver from
its region's tap net instead of one level above the leaves (the tree
stage's hold buffers fell from 2,922 to 1,705), holds the registers
behind tile outputs and behind the scan and reset inputs to 30 and 40 ps
of hold uncertainty in its repairs (two earlier starts missed hold after
routing there), and writes the top's timing models with its own derates
in their checks. A start with the post-route repair stage in the chain
crashed in its detailed route; the stage stays out. The top's sign-off ends in SIGNOFF PASS with `--record` (setup +9.3 ps,
hold +2.3 ps at FF, 156.41 mW at TT, drc clean) and the tile's with the
release bars, its views equal to R17's. Every own check passes except
flat timing, which reads -5.0 ps of hold at FF on 9 input paths from
another reference register than sign-off's (on the pending list); the
tile array check, run beside flat timing, failed on a session list not
yet written and passes after it (its lane is mended). The figures of
`runs/signoff.csv` and the committed views are R18's.

R17 (record [runs/r17_release.rst](runs/r17_release.rst)) was the
first run to end in SIGNOFF PASS at both levels from one make command on
an empty build folder, with every own check passing (top setup +3.3 ps,
hold +2.2 ps). Earlier runs are listed in [runs/index.rst](runs/index.rst).
Release 1.0 (`VERSION`, [doc/release_notes.rst](doc/release_notes.rst))
was marked on R12 with open items. RTL freeze is declared at commit
`f58fde9`.

The targets and the measured results are given in the following table.
R18's figures come from commit `66abfde` (the top's eco stage on; its
tree stage to routing from `3157f39`, its placement and the tile from
`5b5d213`, whose stages equal R17's).
A row that names an earlier run gives that run's figure. The tile's
layout is that of run R08 (commit `a273cad`), rebuilt unchanged by R12
and every full run since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 29 checks, `--release`, rebuilt from an empty build folder to the committed views | R17, R18 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08 to R18 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08 to R18 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08, R14 |
| Top sign-off | SIGNOFF PASS | PASS, 31 groups, `--record` (R17: PASS) | R18 |
| Top setup, sign-off | met in every mode and corner | met: +9.3 ps at SS (R17: +3.3 ps) | R18 |
| Top hold, sign-off | met in every mode and corner | met: +2.3 ps at FF (R17: +2.2 ps) | R18 |
| Top slew | Liberty 320 ps, tile pins 100 ps | met at every pin, corner and mode (electrical group passes) | R18 |
| Top clock slew | 60 ps at TT | met at every register clock pin (clocks group passes; the fifth start read 60.574 ps at one pin, mended by an eco swap of its leaf driver to SL) | R18 |
| Top detailed routing | no violation | 0 after 7 iterations, 27.3 minutes at 12 threads, 28.5 GB (R17: 68.2 minutes on the earlier machine) | R18 |
| Top hold buffers | hundreds | 2,710 (R17: 3,169): bus stage 1 1,024, gather scan inputs 560.8, gather data inputs 302, mask stream 248, SRAM inputs 166.3 (R17: 824.8), staging registers 164.8 (R17: 381.5) | R18 |
| Top DRC | clean | clean on the deck's 354 windows (markers in rules that stock blocks break too are not judged) | R18 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R18 |
| Top static IR drop | 2.0% | ir group passes; own IR split check 0.58% VDD and VSS for the top's own cells | R18 |
| Top power on the workload | -- | 156.41 mW at TT (R17: 156.38 mW) | R18 |
| Bus slew (review item R10) | 320 ps | 126.3 ps worst; `make check-bus-slew` passes | R18 |
| Flat timing, both netlists and every tile's SPEF | met | missed: hold -5.0 ps at FF on 9 input paths (both modes), read from another reference register than sign-off's; setup met (func SS +6.3 ps); every other path met (R17: met) | R18 |
| Tile views against flat timing | no optimism beyond 5 ps (40 ps for the outputs' other check) | none beyond the limits at SS and FF; `check-tile-interface` passes | R18 |
| Top timing models against the routed top | within 2 ps, with derates | within 0.8 ps on every judged figure at SS and FF; `check-liberty-view` passes | R18 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | sign-off bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,734 synthesized | R17, R18 |
| Tile outline | 46.224 x 125.820 um (locked goal 5,816 um2) | 5,815.9 um2, 57.8% | R02, R14 |
| Top outline | 588.06 x 294.03 um (locked goal 172,908 um2) | 588.06 x 294.03 um | R12 |
| SLVT share | at most 28% per level | tile 9.9%, top 0.2% (R13: 108 of 46,694 cells) | R08, R13 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R08, R12 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Clock latency at SS, top registers | -- | 616.2 - 742.0 ps, mean 680.0 ps; tile registers 609.3 - 673.4 ps (integration notes, section 3.1) | R18 |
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
  release bars in runs R12, R14, R16, R17 and R18, each of which rebuilt
  it from an empty build folder to the same views. Its routed views
  (LEF, netlist, Liberty at SS, TT and FF, each written in a session of
  its own from constraints without a driving cell) take setup at a
  100 ps input slew and hold at ideal input slew with the clock pin at
  its limit, and carry both limits. They are committed under
  `views/rdr_tile/`, and the top is built on them. Their checks carry the
  derates, and each corner's clock to output arcs hold the arrival of
  the edge that binds there (late at SS, early at TT and FF).
- The top's timing models carry the top's own derates in their checks
  in the same way since R18, and `check-liberty-view` compares them with
  the routed top under the specification's derates (hand-off notes,
  sections 3 and 5).
- The top's clock tree is designed from the floorplan (specification,
  section 8.3): trunk from the west pin to a hub, one branch and tap a
  region, a trunk of its own for the tile clock pins, tap and tile
  delays balanced until the balance settles, own drivers for every SRAM
  and tile clock pin, the SRAM drivers fed from their region's tap net
  since R18.
- Top port skew, clock slew and slew at every pin are met (the clocks
  and electrical groups pass in R17 and R18). Nets of more than 48 sinks
  with setup room are split after global routing; registers far from
  their leaf driver move or get a driver of their own.
- The bus stage flops stand under their pins with their inverters, stage
  1 drives the north half with an INVx4, and the spine repeater is
  placed before global placement. Stage counts and pin order pass the
  bus check, and the bus slew check passes (review item R10).
- The grid's M5-M8 stacks take at most 8 rows of cuts and the M8/M9
  mesh pitch is 5.4 um; the ir group passes.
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
- Hand-off views of both levels, committed under `views/`, equal to the
  build of R18 (sign-off's rebuilt check), and `make
  tulle_rdr-handoff` for GDS, DEF and SPEF.

Open:
- Flat timing (own check) misses hold at FF in both modes: -5.0 ps at 9
  input paths (`rnd_ready` to `u_out_fifo.read_room`, mask stream bits
  to the parser). The flat constraints count the inputs from the
  register nearest the mean arrival of all registers, the tiles'
  included, which clocks earlier than the register that sign-off takes,
  so flat timing reads these paths worse than sign-off, whose slack group
  passes. Listed in `signoff/pending`; the top was not rebuilt with
  larger input margins (run record R18, section 5).
- Hold buffers: 2,710 in R18's routed netlist (R17: 3,169, R16:
  3,137, R14: 3,402, R12: 6,976 `BUFx2`), against the target of
  hundreds. Four attempts have each cut them (R11 the designed tree,
  R13 delay cells, R15 views with the tile's early clock arrival, R18
  the SRAM clocks from the tap nets) and none reached hundreds. What
  limits them: the bus and mask stream inputs (1,272 buffers, two
  `HB4xp67` a bit) need about 50 ps of delay at FF, because an input's
  budget counts from a reference register's early clock to the
  capturing register's late clock with no common path credit over
  about 360 ps of latency; and the 30 ps of hold uncertainty on the
  clock pins of the registers behind tile outputs also pads their scan
  inputs (560.8). The target stays open with R18's figure (run record
  R18, section 2).
- Repair after routing: the post-route repair stage
  (`make tulle_rdr-route_repair`) is not in the chain. Put in the chain
  in R18, its detailed route went over every net from the incremental
  guides, stood at 2.4 million violations after its first iteration and
  stopped with a segmentation fault. The eco stage's threshold voltage
  swaps, on data paths and since R18 on one clock leaf driver, are the
  only repair after routing; the flow's repairs before routing carry
  the hold margins that routing has been seen to take.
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
