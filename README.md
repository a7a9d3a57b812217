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

![Routed top level, run R23](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

Run R23 (record [runs/r23_release.rst](runs/r23_release.rst)) built both
levels from an empty build folder in a fresh clone on commit `f9e2516`
with one command, `make -j5 signoff COPY_VIEWS=1
RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`, which also ran every
own check. Every register that `rst_n` reaches (the 16 tile resets, the
units' and the gather's reset registers and the mask ready register) now
stands in the west column beside the pin, with the six gates between the
pin and the mask ready register, and the eco route stage puts a delay
cell in front of those whose hold at FF is short. The tile ended in
SIGNOFF PASS with the release bars. The top ended in SIGNOFF PASS with `--record`:
31 groups, setup +13.9 ps, hold +4.0 ps at FF, 180.35 mW. Every own
check passed, flat timing included (setup +6.3 ps at func SS, hold
+4.0 ps at FF; R22 missed 1.0 ps of setup at the mask ready register).
The figures of `runs/signoff.csv` and the committed views
are R23's.

R22 (record [runs/r22_release.rst](runs/r22_release.rst)) repaired three
RTL defects: a kernel or grid word of a completed packet lost at a
reset, an error response written between a strip's last pixel beat and
its CRC beat, and a mask beat taken into logic already in reset. Five
testbench tests (run `stream_edges`) fail on the RTL before the repair
and pass after it. Its flat timing missed 1.0 ps of setup at the mask
ready register, which then stood mid-die.
R21 (record [runs/r21_release.rst](runs/r21_release.rst)) failed the
top's `electrical` group at one wire-limited net, which the eco route
stage now mends. R20 (record [runs/r20_release.rst](runs/r20_release.rst))
took the post-route repair out of the chain. R19 (record
[runs/r19_release.rst](runs/r19_release.rst)) passed sign-off at both
levels with every own check passing. R17 (record
[runs/r17_release.rst](runs/r17_release.rst)) was the first run to end in
SIGNOFF PASS at both levels from one make command on an empty build
folder. Earlier runs are listed in [runs/index.rst](runs/index.rst).
Release 1.0 (`VERSION`, [doc/release_notes.rst](doc/release_notes.rst))
was marked on R12 with open items. RTL freeze is declared at commit
`f58fde9`; the RTL changes since have each a failing test as their
reason.

The targets and the measured results are given in the following table.
R23's figures come from commit `f9e2516`, the figures of every level and
own check from the one make command.
A row that names an earlier run gives that run's figure. The tile's
layout is that of run R08 (commit `a273cad`), rebuilt unchanged by R12
and every full run since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS, release bars | PASS, 29 groups, release bars (R22: PASS with `--record`) | R23 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08 to R23 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08 to R23 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 7.17 mW (R08 to R21: 5.66 mW; the workload's random data follow the mask ready pattern) | R22, R23 |
| Top sign-off | SIGNOFF PASS | PASS, 31 groups, `--record` (R22: PASS, R21: FAIL on `electrical`) | R23 |
| Top setup, sign-off | met in every mode and corner | met: +13.9 ps at SS, `rnd_ready` to a render data register (R22: +4.5 ps) | R23 |
| Top hold, sign-off | met in every mode and corner | met: +4.0 ps at FF, between two row buffer registers (R22: +2.1 ps) | R23 |
| Top slew | Liberty 320 ps, tile pins 100 ps | met at every pin, corner and mode (electrical group passes) | R23 |
| Top clock slew | 60 ps at TT | met at every register clock pin (clocks group passes) | R23 |
| Top detailed routing | no violation | 0 after 4 iterations, 38.4 minutes at 12 threads, 28.6 GB; the eco route stage's reroute 0 after 3 (23.9 minutes, 31.1 GB) | R23 |
| Top hold buffers | hundreds | missed: 2,542 (R22: 2,522, R19: 3,006), and the eco route stage's 17 delay cells on `rst_n`: bus stage 1 1,024, gather scan inputs 549, gather data inputs 363, mask stream 275 | R23 |
| Top DRC | clean | clean on the deck's 354 windows (markers in rules that stock blocks break too are not judged) | R23 |
| Top LVS | clean | passes (metal trace to the cells' pins) | R23 |
| Top static IR drop | 2.0% | ir group passes; own IR split check 0.65% VDD, 0.63% VSS for the top's own cells | R23 |
| Top power on the workload | -- | 180.35 mW at TT, each tile at its 7.17 mW (R22: 180.27 mW, R19: 156.38 mW with tiles at 5.66 mW) | R23 |
| Bus slew (review item R10) | 320 ps | 125.6 ps worst; `make check-bus-slew` passes | R23 |
| Flat timing, both netlists and every tile's SPEF | met | met in both modes at SS, TT and FF: setup +6.3 ps (func SS, inside a tile), hold +4.0 ps (FF), inside the tiles setup +6.3 ps, hold +6.2 ps (R22: setup -1.0 ps at the mask ready register) | R23 |
| Tile views against flat timing | no optimism beyond 5 ps (40 ps for the outputs' other check) | none beyond the limits at SS and FF; `check-tile-interface` passes | R23 |
| Top timing models against the routed top | within 2 ps, with derates | `check-liberty-view` passes at SS, TT and FF | R23 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | sign-off bench |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,878 synthesized | R22, R23 |
| Tile outline | 46.224 x 125.820 um (locked goal 5,816 um2) | 5,815.9 um2, 57.8% | R02, R14 |
| Top outline | 588.06 x 294.03 um (locked goal 172,908 um2) | 588.06 x 294.03 um | R12 |
| SLVT share | at most 28% per level | tile 9.9%, top 0.6% (289 of 46,903 cells) | R23 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359; shifted through the final netlists of both levels | R08, R12, R23 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Clock latency at SS, top registers | -- | 598.2 - 723.7 ps, mean 660.0 ps (R18: 680.0 ps); tile registers 604.4 - 681.4 ps (integration notes, section 3.1) | R19 |
| Clock gating in a stalled pass | plan: leakage and tree only | 71.3% of tile register clock cycles gated; engine 155.1 -> 89.6 mW at TT | R12 layout |

Closed:
- RTL of every unit at full size, `PIXELS` = 3 (run R01). RTL freeze is
  declared at commit `f58fde9`. An RTL change since needs a reason from a
  report, a review finding or a failing test, written in its commit. R22
  repaired three defects that way: memory words of completed packets are
  written through a reset (interface, section 3.3, gives the host's
  rule), no response lands between a strip's last pixel beat and its CRC
  beat, and `msk_ready` falls at the first edge that samples `rst_n` low.
- Self-checking testbench of twelve runs from the specification, passing
  on the RTL and the netlists in sign-off, with the Python reference
  model's vectors replayed. The twelfth, `stream_edges`, holds the tests
  of R22's repairs, each seen to fail on the RTL before them. A
  thirteenth run, `stall`, holds the
  render stream back over a strip. Its checks of the stalled window (the
  held beat, the closed mask stream and every tile clock gate closed)
  are each seen to fail on an RTL patch (`make check-stall-case`, in
  CI). The stall run is not among sign-off's bench runs.
- The tile from RTL to GDS with its sign-off: SIGNOFF PASS with the
  release bars in runs R12, R14, R16, R17, R18 and R19, each of which rebuilt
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
  and electrical groups pass in R17, R18 and R19). Nets of more than 48 sinks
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
- Flat timing across both levels passes at every corner in both modes
  in R19 to R21 and R23 (own check): the stream inputs get margin on
  both sides for its port reference, the register nearest the mean of
  all the block's registers, which differs from sign-off's (Tulle-RDR
  flat timing, section 5), and every register that `rst_n` reaches
  stands beside its pin, the registers that take it straight from the
  pin behind a delay cell of the eco route stage.
- Hand-off views of both levels, committed under `views/`, equal to the
  build of R23 (sign-off's rebuilt check), and `make
  tulle_rdr-handoff` for GDS, DEF and SPEF.
- Hand-off SDC of both modes at both levels (`make LEVEL-handoff-sdc`,
  committed under `views/`), with every value resolved and readable
  without the sign-off installation. `make check-handoff-sdc` reads them
  back in a bare OpenSTA session and agrees with the committed
  constraints within 0.42 ps at every port, SS and FF, in both modes on
  R23's routed levels; its bad case is caught (hand-off notes, section 7).
- Scan shift simulation through every chain of the final netlists of
  both levels, the top with the routed tile netlist in its 16 tiles
  (129 chains, 47,056 flops), passing on R23;
  `check-scan-shift-top-model` keeps the short run with a stand-in of
  the tile.

Open:
- Hold buffers: 2,542 in R23's routed netlist (R22: 2,522), 3,006 in
  R19's (R18: 2,710, R17:
  3,169, R16: 3,137, R14: 3,402, R12: 6,976 `BUFx2`), against the target
  of hundreds. Four attempts have each cut them (R11 the designed tree,
  R13 delay cells, R15 views with the tile's early clock arrival, R18
  the SRAM clocks from the tap nets) and none reached hundreds. R19's 296
  more than R18 lie mostly on the spine's paths into tile inputs (307
  against 11, behind `tile_node_data` and `tile_tap_coef`; the cause
  was not traced) and on the mask inputs (317
  against 248, flat timing's margin), while the gather data inputs fell
  (209 against 302). What limits them: the bus and mask stream inputs (about
  1,340 buffers, two or three `HB4xp67` a bit) need 50 ps or more of
  delay at FF, because an input's budget counts from a reference
  register's early clock to the capturing register's late clock with no
  common path credit over about 400 ps of latency; and the 30 ps of hold
  uncertainty on the clock pins of the registers behind tile outputs
  also pads their scan inputs (560.5). The target stays open with R19's
  figure (run records R18, section 2, and R19, section 2).
- Repair after routing: the post-route repair stage
  (`make tulle_rdr-route_repair`) is not in the chain. In R20 it stopped
  inside the tool twice more (a segmentation fault in buffer removal,
  then DRT-1231 in its detailed route), so it has stopped in three of
  its five runs; it now retries a DRT-1231 once the named pin's nets lose
  their wires, which has not run yet. Put in the chain
  in R18, its detailed route stood at 2.4 million violations after its
  first iteration and stopped with a segmentation fault: the stage
  extracted the layout in the session that then routed it, and
  extraction drops the router's patches from the session's copy. The
  stage now extracts in a session of its own; a trial on R19's routed
  top routed clean in 19 minutes (run record R19, section 7), but no
  run has taken its output through the eco and sign-off. The eco
  stage's threshold voltage swaps remain the only repair after routing
  in the chain; the flow's repairs before routing carry the hold margins
  that routing has been seen to take.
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
| `make rdr_tile-handoff-sdc tulle_rdr-handoff-sdc` | Hand-off SDC of both modes, every value resolved, in `build/rdr_tile/final_views/` and `build/tulle_rdr/handoff/` |
| `make handoff-views` | Copies the abstracts, timing models and (once written) hand-off SDC of both levels into `views/`, which is committed |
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
through placement with its floorplan check, a scan shift of the placed
tile and the bad cases of that
check and of the abstract's pin opening, and `signoff run --early` on
the placed tile and the synthesized top.

`make own-checks` runs the project's own checks on the routed levels
(floorplan and scan targets, the scan shift simulation through every
chain of both final netlists and its short run with a tile stand-in,
scan paths, four-state reset, the mutant proofs, flat timing, the tile
array, the top's timing models against the routed top, the bus checks
on the placed and the routed top, the IR split, the tile views against
flat timing, and the hand-off SDC against the committed constraints),
each with its bad case, in four lanes that `make -j` runs side by side.
The hand-off views and their checks are described in
[doc/handoff.rst](doc/handoff.rst).

## Tools

The project needs the installed EDA tools and the ORFS ASAP7 platform
where they lie (`$FLOW_HOME/platforms/asap7`): Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. Sign-off is the
machine's `signoff` command, configured in `signoff/`, and only its
SIGNOFF PASS counts as signed off. Python 3 with pytest runs the
reference model's tests.
