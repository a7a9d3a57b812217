.. ==========================================================================
.. r16_release.rst
.. Run record: both levels rebuilt from an empty build folder with the
.. fan-out split before detailed routing
.. ==========================================================================

=====================================================================
R16: both levels from an empty build folder, fan-out split
=====================================================================

Both levels were rebuilt from an empty build folder by ``make -j5
signoff RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile``, started on
commit ``56c6164``, the tile's stages at 4 threads and the top's at 12.
The run was not one unbroken ``make signoff``:

- The top's global routing stage began on the fan-out split of section
  1.1 as it stood in the checkout, uncommitted; it was committed
  unchanged as ``ca30c61`` while the stage ran. No earlier stage reads
  the changed files or the changed part of ``config.tcl``, so their
  content stamps are those of ``ca30c61`` too.
- The top's eco stage stopped with an assertion in OpenROAD's timing
  graph (section 1.2). The eco was mended in ``1c187f6`` and the same
  make command was started again in the same build; the content stamps
  kept every stage before the eco, and the eco, finish, hand-off and
  sign-off stages ran on ``1c187f6``.
- The top's hand-off views were copied into ``views/`` as the hand-off
  stage ended and before the top's sign-off read them, so that
  sign-off's rebuilt check compared the committed copies with this
  build.
- During the top's sign-off, a change to the tree stage's scripts in
  the checkout (section 5) made one own check's make start the top's
  tree stage again in this build; it was stopped after six seconds,
  before it wrote anything but its content stamp, which was set back,
  and its log, whose first eleven lines replaced the log of this run's
  tree stage (``build/tulle_rdr/logs/cts.log``); the stage's reports
  and checkpoint are this run's.
  That check (``check-scan-paths``) is counted as failed in the lane's
  table and was run again afterwards (section 4).

1. Changes
==========

1.1 Fan-out split before detailed routing
-----------------------------------------

In R15 sign-off read up to 376.8 ps of slew at FF, against 320 ps, at
the far sinks of three placement buffer nets of 60 to 114 sinks packed
in clusters of about 20 by 14 um. The routed wire was resistive
(``net15872``: 25.6 fF and 10.8 kOhm in 343 segments), the estimates at
global routing had passed the nets within the 20% slew margin, and R14
had driven the same load as 62 sinks from one buffer and passed. A
fan-out bound inside the repairs split critical nets too and cost 29 to
42 ps of setup at placement (R15).

The top's global routing stage now splits, after the repair on the
route's estimates and inside the incremental window, each signal net of
more than 48 sinks (nets with a clock pin apart) whose worst setup slack
on the estimates is at least 30 ps. Its sinks are cut by recursive
bisection along the wider side into groups of at most 32, and each group
gets a ``BUFx4f`` at its centre (``flow/tulle_rdr/global_route.tcl``,
fan-out split). Nets over 48 sinks with less setup room are left to the
repairs and listed in the stage's log. A trial of the procedure on the
tile's placement, with thresholds of 12 and 8 sinks, first read slack in
seconds where the SDC's unit is ps and split every net it met; the
comparison was put right before the top's stage ran.

1.2 Eco: the path's pins are read first
---------------------------------------

The top's eco stopped with ``Assertion '__n < this->size()'`` in the
timing graph's edge table and then a segmentation fault, in the hold
swaps: ``hold_register_candidate`` walked the pins of a path that
``hold_candidates``' slack queries had freed (the path of
``tile_rst_n[7]``, whose combinational cells offered no swap). Both
procedures and the setup swaps' ``swap_candidates`` now take the path's
pins, read as soon as the path is found. Run by hand on this run's
routed database, the mended eco ended with the figures of section 2.

2. Stages
=========

The tile's stages ran as in R14 and its views came out equal, byte for
byte, to the committed ones (``views/rdr_tile/``). The tile's flow
figures at the end: +3.3 ps of setup at SS, +19.1 ps of hold at SS and
+6.2 ps at FF.

The top's stages are summarized in the following table (SS setup, SS
and FF hold, ps; estimated parasitics up to global routing, extracted
after). R15's figures are given for comparison.

=========================  ==========  ========  ========  ========  ===========  ======================
Stage                      Cells       Setup     Hold SS   Hold FF   Utilization  R15 (setup, SS, FF)
=========================  ==========  ========  ========  ========  ===========  ======================
Placement                  40,510      +52.0     --        --        62.1%        +42.3
Tree, before repair        --          -24.2     -68.3     -52.6     --           -31.7, -81.3, -69.9
Tree, after repair         44,207      +3.1      +10.6     +5.3      62.4%        +5.4, +9.3, +5.4
Global route               --          -48.9     +3.6      -47.4     --           -61.1, +3.9, -33.8
Repair on that route       47,334      -0.0      +9.5      -1.7      62.7%        -0.1, +19.0, +4.5
Detailed route, extracted  47,334      -19.0     -8.5      -12.3     62.7%        -6.2, +15.6, -1.4
Eco swaps, final           47,334      +5.9      +2.5      -5.6      62.7%        +14.8, +15.6, +2.0
=========================  ==========  ========  ========  ========  ===========  ======================

Global routing ended with no overflow (1,053,601 um of wire). The
fan-out split took 142 nets of 49 to 129 sinks (10,107 sinks in all)
and placed 378 buffers; it kept 7 nets of 53 to 70 sinks for setup
(``runs/r16/grt_fanout_split.txt``). The late port register move after
global routing moved 7 registers, all to leaf nets. Hold repair on the
route ended with RSZ-0064 (the margin of 6 ps not reached) at +3.5 ps,
and legalization and the incremental route after it left -1.7 ps at FF
from ``scan_in[13]`` to the SI pin of ``tile_tap_coef[389]``.

Detailed routing ended with no violation after 8 iterations (8,395,
1,636, 1,209, 66, 11, 11, 0 at the ends of the passes that report one)
in 78.4 minutes (4,702 s for the stage) at 12 threads, with a peak of
28.8 GB and 981,574 um of wire. The eco moved 13 cells to SL for setup
and 8 to R for hold, passed over 14 hold endpoints that had no cell left
to slow, and strengthened 37 drivers for slew
(``runs/r16/eco_summary.txt``). The flow's final report lists no slew
or capacitance violation. Its timing reads +5.9 ps of setup at SS and
-5.6 ps of hold at FF, on the path above (``runs/r16/hold_path_FF.txt``):
the last wire, from ``wire26579`` to the SI pin, takes 24.4 ps at FF,
and the capturing register's clock arrives 87.7 ps after the reference
register's, which the input's budget counts from.

The routed netlist holds 3,137 hold buffers (3,135 ``HB4xp67_R``; R15:
3,145), counted by ``scripts/hold_census.py``: bus stage 1 1,024, SRAM
inputs 824.5, the row buffer's staging registers 382.2, the gather's
data inputs 268, the mask stream 248, the gather's scan inputs 99.3,
and the rest 290.9.

3. Sign-off
===========

3.1 Tile
--------

The tile's sign-off run with the release bars ended in SIGNOFF PASS:
29 checks passed; frozen, macros, antenna, levels and faults not
applicable.

3.2 Top
-------

The top's sign-off run with ``--record`` ended in SIGNOFF FAIL on three
groups (``runs/r16/signoff_top_failures.txt``):

- slack: hold at FF in both modes, -3.1 ps at one of 17,097 endpoints,
  from ``scan_in[13]`` to the SI pin of ``tile_tap_coef[389]``, the path
  of section 2 (the flow's own extraction read -5.6 ps).
- clocks: clock slew at TT in both modes, 67.7 ps against 60 ps at
  ``tile_win_pixels[16]/CLK``, one of 6,096 clock pins. The tree builder
  hung the register on a leaf whose ``BUFx8`` stood 42.9 um away, beside
  its 17 other sinks (the tree stage's database; the late port register
  moves did not touch it). Ten registers stood 25 to 46 um from their
  leaf driver.
- electrical and clocks: R15's pending rows for the slew nets and the
  port skew, under which nothing fails any more: slew is met at every
  pin in every mode and corner (worst a tile input, 90.5 ps at SS
  against the views' 100 ps; no Liberty limit missed), and the port
  skew reads 33.7 ps at SS against 47.05 (``tile_win_pixels[252]``),
  32.6 ps at TT and 32.2 ps at FF. The rows have been taken out.

With the two misses on the pending list in their place, a run of
``signoff run --only slack,clocks,electrical`` on the same build (its
own ``--out``) read electrical PASS and slack and clocks OPEN.

The other 28 groups passed: lock, rebuilt, size, design, placement,
structure, equiv, crossings, bench, parasitics, corners, coverage,
gatesim, grid, power (156.4 mW at TT), macros, exceptions, constrained,
sdc, lvs, ir, routing, rtl, mutants, drc (clean on 354 of the die's
1,770 windows; 141,913 markers in 16 rules that stock blocks break too,
not judged), levels, goals and faults. The run took 87 minutes at eight
jobs beside the own checks, most of it drc. ``runs/signoff.csv`` holds
its figures. The worst setup path at SS runs from ``tile_rst_n[7]`` to
a tile's ``rst_n`` pin (+5.9 ps), and the worst hold at SS and TT from
``tile_node_data[518]`` to the SI pin of ``queue_free[6]`` (+2.5 ps and
+5.8 ps).

The pictures of this run are the routed top
(``runs/images/tulle_rdr_routed.png``, ``make tulle_rdr-image-final``)
and its clock tree over the floorplan (``runs/images/clock_tree_r16.png``,
``make tulle_rdr-clock-picture``). Excerpts of the reports are in
``runs/r16/``: the fan-out split and the late register moves after
global routing (``grt_fanout_split.txt``), the eco's summary
(``eco_summary.txt``), the worst FF hold path after the eco
(``hold_path_FF.txt``), the sign-off run's failed groups
(``signoff_top_failures.txt``) and the flat timing table
(``flat_timing.txt``).

4. Own checks
=============

The own checks ran in their four lanes under ``make -j5 signoff``
beside the top's sign-off. All passed but two:

- ``flat-timing`` fails on hold at TT (-6.5 ps, one endpoint) and FF
  (-12.7 ps, 15 endpoints) in both modes, all on the paths of the scan
  and reset inputs: ``scan_in[13]`` to ``tile_tap_coef[389]/SI`` and
  ``rst_n`` to the 16 ``tile_rst_n`` registers (-5.4 to -5.9 ps at FF).
  The flat constraints count the inputs from a register near the mean
  arrival that lies inside a tile (``gen_tile[10]``'s
  ``u_coef_eval.fraction_y[3]``), whose FF arrival is 7.1 ps before that
  of the top's reference register (``node_data[104]``), so these paths
  read about 7 ps worse than in sign-off. Setup passes at every corner
  (func SS +6.3 ps, inside a tile), and hold inside the tiles reads
  +6.2 ps at FF (``runs/r16/flat_timing.txt``). Its bad case passes.
- ``check-scan-paths`` is counted as failed in the lane's table: its
  make started the top's tree stage again after the checkout's tree
  scripts had changed, and that stage was stopped (see the top of this
  record). Run again afterwards with the run's scripts, it passed at
  both levels (17 SI and QN chain ends and 112 tile scan pins at the
  top).

The tile interface check passed at SS and FF (R15: one input's flat
slew 103.4 ps; the eco now holds tile inputs to 80 ps on the views),
and its row has been taken out of the pending list.

5. Flow changes after the run
=============================

Two changes for the misses of section 3.2 were made after the run and
run through the top's tree, global routing, detailed routing and eco
stages in a scratch folder, from this run's placement, at 12 threads;
the scratch layout has not been finished or signed off.

- Far registers (``flow/tulle_rdr/post_cts.tcl``, ``clock_leaf_reach_um``
  30 um): after the tree, each register farther than 30 um from its leaf
  driver moves to the nearest leaf net of the same tap with room whose
  driver stands nearer, and one with no such net within reach gets a
  ``BUFx4`` of its own beside it, fed from its leaf net. On the tree of
  this run 6 registers stood farther than 30 um (up to 51.1 um). In the
  scratch run 5 moved, ``tile_win_pixels[16]`` among them (42.5 um to
  36.3 um), and that one got a driver of its own.
- Port capture hold margin (``flow/tulle_rdr/sram_hold.tcl``,
  ``port_capture_hold_uncertainty_ps`` 24 ps on the registers behind
  ``scan_in*`` and ``rst_n``, 35 of them): the repairs see 16 ps more
  hold uncertainty there, for the about 16 ps that legalization and
  routing took from ``scan_in[13]``'s path in this run. The scan inputs'
  paths have ten cycles of setup room.

The scratch run's figures, against this run's (SS setup, SS and FF
hold, ps; estimated parasitics):

=========================  ========  ========  ========  =====================
Stage                      Setup     Hold SS   Hold FF   R16 (setup, SS, FF)
=========================  ========  ========  ========  =====================
Tree, after repair         +3.2      +10.6     +5.3      +3.1, +10.6, +5.3
Global route               -27.7     +17.5     -36.9     -48.9, +3.6, -47.4
Repair on that route       -7.4      +17.6     +6.0      -0.0, +9.5, -1.7
=========================  ========  ========  ========  =====================

Hold at FF after the repair on the route reaches the 6 ps margin at
every endpoint (R16: -1.7 ps at ``scan_in[13]``'s path). The repair
with the wider margin still ended with RSZ-0064, at -3.8 ps against the
24 ps at ``tile_rst_n[14]`` (+12.2 ps against the specification's
8 ps), and it placed 76 hold buffers (R16: 16). Setup after the repair
reads -7.4 ps at ``msk_data[59]`` to ``u_parser.msk_data_pin[59]``
(three of the mask stream inputs miss, -19.4 ps in all), whose path
holds three ``HB4xp67`` hold buffers, one of them placed by this repair;
R16's eco won back 24.9 ps of setup after routing, but whether it does
so here was then run: the scratch folder was routed in detail and its
eco run (commit ``3b2fbf8``'s flow, 12 threads). Routing ended with no
violation (73.2 minutes, peak 28.6 GB, 980,799 um of wire) and read
-32.5 ps of setup at SS, -0.1 ps of hold at SS and -0.7 ps at FF on
its extraction; after the eco's swaps (13 cells to SL, 42 drivers
strengthened for slew) the flow reads +6.3 ps of setup at SS, +14.7 ps
of hold at SS and +2.2 ps at FF, against R16's +5.9, +2.5 and -5.6. The
scratch layout has not been finished, signed off or timed flat. The
flat timing check reads the port inputs' hold about 7 ps worse than
sign-off (section 4), which the 24 ps may not cover on its own.

6. Open
=======

- The top fails sign-off on two pins: hold at ``scan_in[13]``'s first
  register (-3.1 ps at FF) and clock slew at ``tile_win_pixels[16]``
  (67.7 ps at TT). Both have rows in ``signoff/pending`` and flow
  changes (section 5) that have been run through the eco in a scratch
  folder (FF hold +2.2 ps there), not signed off.
- Flat timing fails on the scan and reset inputs' hold (-12.7 ps at FF).
  Its reference register differs from the top's; the 24 ps margin of
  section 5 is not expected to cover the whole of it.
- Setup after the scratch repair on global routing reads -7.4 ps at
  three mask stream inputs, each behind three hold buffers.
- Hold buffers: 3,137 against the target of hundreds.
- One unbroken ``make signoff`` from a clean checkout: this run came
  closest (one build from empty, two make commands, the eco mended
  between them), and failed on the items above.
