.. ==========================================================================
.. r18_release.rst
.. Run record: SRAM clocks from the tap nets, derates in the top's models
.. ==========================================================================

=====================================================================
R18: SRAM clocks from the tap nets, derates in the top's models
=====================================================================

Both levels were rebuilt from an empty build folder on a new machine,
by the make command ``make -j5 signoff COPY_VIEWS=1
RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`` started six times in
one build (tile stages at 4 threads, top stages at 12):

1. On commit ``5b5d213``: the tile through its sign-off (SIGNOFF PASS
   with the release bars, views equal to the committed ones), the top
   through global routing, equal to R17 stage by stage (tree -24.2,
   -68.4, -52.6 ps as in R17). The top was stopped in detailed routing
   once the hold experiments of section 2 had been read.
2. On commit ``7e6c9df`` (SRAM clocks from the tap nets, derates in the
   top's models): the top from its tree stage, its placement kept, and
   the tile's views and sign-off again because the views script had
   moved its derate block into a file of its own (views equal, byte for
   byte, SIGNOFF PASS). The top routed with no violation, and after its
   eco read -7.5 ps of hold at FF at 29 gather registers behind tile 5
   (section 3); its sign-off was stopped at its start.
3. On commit ``5fd216e``: the post-route repair stage put in the chain
   between routing and the eco. It crashed in its detailed route
   (section 3), and ``6acce50`` took it out again.
4. On commit ``6acce50`` (tile capture hold uncertainty 30 ps): the top
   from its tree stage through its eco, which read -3.9 ps of hold at
   FF from ``rst_n`` by sign-off's port reference (section 3); stopped
   at the start of the top's sign-off.
5. On commit ``3157f39`` (port capture hold uncertainty 40 ps): the top
   from its tree stage through its sign-off, which passed the slack
   group and failed the clocks group on one pin (section 3); stopped
   before its drc group ended.
6. On commit ``66abfde`` (the eco moves the leaf driver of a register
   clock pin over 65 ps at SS to SL): the top from its eco stage, and
   the rest of the command.

1. Changes since R17
====================

- SRAM clock pins (``flow/tulle_rdr/post_cts.tcl``,
  ``sram_clock_above_leaf`` 4): each memory's own clock driver is fed
  from its region's tap net instead of the net one level above the
  leaves (section 2).
- The top's hand-off models carry the top's own derates in their
  checks and give each corner's clock to output arc on the side that
  binds there, as the tile's views have since R15; the block that
  measures the offsets moved from ``final_views.tcl`` to
  ``flow/common/view_derates.tcl``, which both levels source. The tile's
  views written by the moved block are equal, byte for byte, to R17's.
  ``check-liberty-view`` now compares with the specification's derates
  on both sides.

2. Hold buffers: where they go and why
======================================

The tree stage (tree and its repair) was run outside the flow on R17's
placement with the memories' clock drivers fed from higher nets
(``runs/r18/hold_tree_stage.txt``; the experiment scripts were not
committed). The stage's own figures on R17's flow: 2,922 hold buffers,
of which 1,024 on the bus stage 1 inputs, 823.5 on memory inputs, 380.7
on the row buffer staging registers' inputs and 248 on the mask stream
inputs.

Memories: before repair, a grid store memory's clock pin read 411.0 ps
at FF against 346.8 ps at the register that feeds it: the memory's own
``BUFx8`` driver, fed one level above the leaves and carrying the
memory's 25 fF pin and its wire from the branch net, stood about a leaf
buffer's delay behind that net, so the memories were clocked with or
after their registers, not a buffer before them as intended, and each
of some 800 inputs took a ``HB4xp67``. Two levels up took the memory
buffers to 431.5, three levels to 47.2 but put one row buffer memory on
the south trunk (255.3 buffers on the read data registers behind it),
and the tap net of each region (the adopted rule) to 30.5. The
memories' input paths keep at least 211 ps of setup slack at SS, and
their outputs leave 218 ps after the clock edge, so the earlier clock
binds no path. The staging registers' buffers fell from 380.7 to 29.0
as a side effect: their worst path before repair, from
``grid_load_data[27]`` in the centre region to ``staging[667]`` in the
south region, went from -0.6 to +4.2 ps because the two memory drivers
on the centre tap net made that region's tree 6.5 ps later. The stage
inserted 1,705 buffers in all.

Bus and mask stream inputs (``runs/r18/bus_input_hold.txt``): an
input's hold budget counts from the clock pin of the register nearest
the mean arrival with a minimum input delay of 0, and no clock
reconvergence pessimism is removed between a reference pin and the
capturing clock, so the 5% derate acts on the whole latency of both
(about 360 ps at FF). ``bus_in_data[0]`` read -50.2 ps at FF before
repair: the reference clock at 359.3 ps (early), the stage 1 register
at 406.3 ps (late), 8 ps of uncertainty and 6.2 ps of library hold
against 11 ps of input path. One ``HB4xp67`` gives about 35 to 40 ps at
FF, so every bus bit takes two and every mask bit two: 1,272 buffers
that no placement of the memories changes. Clocking the capture
registers earlier is bound by the port skew limit (47.05 ps), which
they already use in part (the bus input tap is set 15 ps early); this
was not tried in a run.

3. Stages
=========

The figures of the starts that did not reach sign-off are in
``runs/r18/starts_2_to_4.txt``.

Start 2 (SRAM clocks from the tap nets): the tree stage ended at +0.1,
+4.4, +2.8 ps (SS setup, SS and FF hold) with 1,705 hold buffers, global
routing's repair at +1.2, +17.5, -0.1 ps with 2,173, detailed routing
with no violation in 31 minutes, and the eco at +5.8 ps of setup and
-7.5 ps of hold at FF at 29 gather registers behind tile 5's outputs
(``runs/r18/tile5_gather_hold.txt``). Global routing's estimates had
left the worst of them at +15.7 ps; once routed, the tile's clock pin
arrived 12.7 ps earlier and the registers' leaf 10.6 ps later, and the
paths hold no cell between the tile pin and the register for the eco's
swaps to slow.

Start 3 put the post-route repair stage in the chain. On the routed top
it inserted 1 buffer, resized 56 cells and inserted 123 hold buffers;
its detailed route then stood at 2,387,438 violations after its first
iteration and stopped on connectivity breaks at 893 nets with a
segmentation fault at 33.9 GB (``runs/r18/route_repair_crash.txt``).
The stage left the chain again.

Start 4 (tile capture hold uncertainty 30 ps): global routing's repair
ended at +2.0, +11.8, +4.9 ps with 2,708 hold buffers, 560.8 of them on
the gather registers' scan inputs, because the uncertainty sits on the
registers' clock pins and so also pads their scan paths. Detailed
routing ended with no violation; the eco at -0.5 ps of setup and 0.0 ps
of hold at FF in its session, +8.7 and -3.9 ps by sign-off's port
reference. The miss is ``rst_n`` to the 16 tile reset registers and the
aligner's: sign-off's FF reference register clocks 13.1 ps before the
session's, and the path's two cells (``HB4xp67`` and ``BUFx3``) were R
already, so no swap could slow it.

Start 5 (port capture hold uncertainty 40 ps): the tree stage's repair
ended at -26.4 ps of setup at SS on ``bus_in_data[7]``, to which it had
given three ``HB4xp67``; global routing's repair at -18.1, +7.4,
+4.7 ps, the miss on ``rst_n`` to ``gather_rst_n``, where the hold repair
had put two ``HB4xp67`` of about 115 ps each at SS. Detailed routing
ended with no violation after 7 iterations (27.3 minutes, 28.5 GB), and
the eco's 47 swaps to SL and 8 to R took the top to +9.3 ps of setup and
+2.3 ps of hold at FF, in its session and by sign-off's port reference
alike (``runs/r18/flow_timing.txt``). The routed netlist holds 2,710
hold buffers (``runs/r18/hold_census.txt``). The top's sign-off passed
its slack group and failed its clocks group on one pin: 60.574 ps of
clock slew at TT at ``tile_win_pixels[318]`` against 60
(``runs/r18/start5_signoff_partial.txt``), a register on a leaf of 20
sinks and 18.2 fF of wire whose clock pin the eco's session read at
72.6 ps at SS, every other register clock pin at 56.9 ps or less.

Start 6: the eco moved that leaf's ``BUFx8`` driver to SL (its setup and
hold figures stayed +9.3 and +2.3 ps), and the finish, hand-off and
sign-off ran again on that layout.

4. Sign-off
===========

Tile, with the release bars: SIGNOFF PASS, 29 passed, frozen, macros,
antenna, levels and faults not applicable, in starts 1, 2, 3 and 4 (the
views script and the finish script changed between them; views equal
to R17's each time). Top, sixth start, with ``--record``: SIGNOFF PASS,
31 groups passed, frozen, antenna and record not applicable
(``runs/r18/signoff_summary.txt``): setup +9.3 ps, hold +2.3 ps, power
156.41 mW, cell area 6,424.5 um2, wire length 979,030 um, drc passed
(44 minutes). ``runs/signoff.csv`` holds the run's figures. The
committed views of both levels are this run's: the tile's equal to
R17's, the top's LEF equal to R17's and its Liberty models carrying the
derate offsets; ``check-liberty-view`` passes with the derates on both
sides (largest judged difference 0.8 ps at SS, 0.7 ps at FF; the
unjudged other arrival of an output differs by up to 37.3 ps at SS).
Pictures: ``runs/images/tulle_rdr_routed.png`` and
``runs/images/clock_tree_r18.png`` (the memories' own drivers in red,
from the tap nets).

5. Own checks
=============

``runs/r18/own_checks.txt``. Flat timing fails at FF in both modes:
-5.0 ps of hold at 9 endpoints, all on input paths (``rnd_ready`` to
``u_out_fifo.read_room``, mask stream bits to the parser). Its
constraints count the inputs from the register nearest the mean arrival
of all registers, the tiles' included (``tile_win_pixels[180]``, 368.8 ps
at FF), which clocks earlier than the register that sign-off takes from
the top's own registers, so it reads these paths worse than sign-off,
whose slack group passes. Setup and every other path pass at every
corner (func SS setup +6.3 ps). The miss is on the pending list; the
top was not rebuilt with larger input margins. The tile array check and
its bad cases failed in the make command because they ran beside flat
timing and read a session folder whose list was not yet written; on the
same layout after flat timing they pass and every bad case is caught.
``mk/signoff.mk`` now runs them after flat timing in its lane. Every
other own check passed. The make command therefore ended in error on
its test of the own check results.

6. Read and not acted on
========================

- The 30 ps tile capture hold uncertainty sits on the gather registers'
  clock pins, so it pads their scan inputs too (560.8 of the 2,710 hold
  buffers). A margin on the tile output paths alone was not tried.
- The bus and mask stream inputs keep two ``HB4xp67`` a bit (section 2).
- The tree stage's repair left -26.4 ps of setup on ``bus_in_data[7]``
  with three ``HB4xp67`` on it; global routing's repair took it back.
- ``make integration-figures`` was run on this layout after the
  sign-off, and the integration notes' port and clock tables carry its
  figures (mean top register arrival 680.0 ps at SS, R14 651.4 ps).
- The top's eco read offsets of 10.2 ps (SS) and 10.8 ps (FF) between
  sign-off's port reference register and the session's at the early
  edge; the flow's repairs before routing still count input budgets
  from the session's register, which the 40 ps port capture uncertainty
  allows for only at the scan and reset inputs.
