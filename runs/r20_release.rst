.. ==========================================================================
.. r20_release.rst
.. Run record: post-route repair in and out of the chain, floorplan in name order
.. ==========================================================================

=======================================================================
R20: post-route repair in and out of the chain, floorplan in name order
=======================================================================

Both levels were built with the make command ``make -j5 signoff
COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`` (tile
stages at 4 threads, top stages at 12), in four starts, after a trial
of the chain's new stage on R19's layout:

0. Trial (``runs/r20/repair_on_r19.txt``): a copy of R19's final build
   folder on commit ``87e5f52``, whose eco and finish stages start from
   the post-route repair's output, with the output of R19's trial of
   that stage taken as the stage's output; the top through its eco,
   finish, hand-off views, sign-off (no ``--record``, views not copied)
   and flat timing.
1. First start, commit ``87e5f52``, from an empty build folder
   (``runs/r20/first_start.txt``): the tile through its sign-off, the
   top through detailed routing, where the post-route repair stopped
   with a segmentation fault (section 3). Its floorplan differed from
   R19's on the same netlist (section 2).
2. Second start, commit ``0ca1c73`` (setup repair without buffer
   removal in the post-route repair), in the first start's build folder
   (``runs/r20/second_start.txt``): the top from its post-route repair
   through its eco, finish and views into sign-off, which the kernel's
   out-of-memory killer stopped beside the third start.
3. Third start, commit ``845a441`` (instance lists in name order),
   from an empty build folder (``runs/r20/third_start.txt``): the tile
   through its sign-off (SIGNOFF PASS with the release bars) and the top
   through detailed routing, where the post-route repair stopped with
   DRT-1231 (section 3). The post-route repair then left the chain
   again (commit ``01a296b``), and the same make command in the same
   folder built the top from its eco stage on, ran its sign-off with
   ``--record`` and the own checks. Make reran no stage before the eco:
   their inputs' content hashes were unchanged. Its sign-off failed
   the clocks group at one register on a branch net of the tree
   (section 4) and was stopped there.
4. Fourth start, commit ``e7b8d43`` (far registers on branch nets), in
   a copy of the third start's folder, from the top's tree stage on; the
   machine was shut down during it and its folder was lost (section 6).

No start of R20 ended in a signed-off top; run R21 rebuilds the last
commit from an empty build folder.

1. Changes since R19
====================

- The post-route repair is a stage of the chain
  (``flow/tulle_rdr/route_extract.tcl``, ``route_repair.tcl``;
  ``Makefile``, ``ROUTED_DB``): the top's eco and finish stages start
  from the repaired layout ``6_repair.odb``, the tile's from its routed
  one. The stage extracts the routed top in a session of its own,
  repairs slew and capacitance, setup and hold on that extraction (with
  the hold settings of the stages before routing), legalizes only new
  and resized cells, and routes the changed nets again from the
  incremental global route's guides.
- Its setup repair removes no buffer (``-skip_buffer_removal``): the
  first start stopped at that move (section 3).
- The stage left the chain again on ``01a296b`` after the third start
  stopped in it (section 3); ``ROUTED_DB`` stays, so that putting it
  back is one line of the ``Makefile``.
- The top's floorplan, pre-placement and tree stages take instance lists
  in name order, not in the order of their handles, which are memory
  addresses (section 2).

2. Floorplan in name order
==========================

The first start's floorplan placed the six centre memories 0.24 to
0.29 um away from R19's, from a synthesized netlist equal to R19's byte
for byte. The aligner band, whose height sets the memories' rows, held
4,984 cells (10.80 um) against R19's 4,910 (10.26 um). The band's cells
are the aligner's registers and the logic cones that feed only them;
the cone absorption (``flow/tulle_rdr/floorplan.tcl``) looks at each
net once, so which cells it takes depends on the order of its starting
registers, and that order came from ``lsort -unique`` on the instances'
handles, whose text is a memory address. The same netlist can therefore
give another floorplan in another session. A start on ``0ca1c73`` in
the same session repeated the first start's 4,984 cells before it was
stopped. Two other lists were sorted the same way: the tile clock pins'
emptied leaf drivers, destroyed in that order after the tree (their
freed database ids are taken by later cells), and the registers behind
each mask input, placed in that order beside the west pins. All three
are now sorted by instance name. In name order the band holds 5,589
cells (11.34 um), the same in two floorplans from separate folders.
The R19 and earlier layouts came from the handle order as it fell in
their sessions.

3. Post-route repair
====================

Trial on R19's layout (``runs/r20/repair_on_r19.txt``). The eco read
the repaired top at -51.4 ps of setup (R19's routed top: -30.5 ps):
the repair's hold repair, which counts the stream inputs 22 ps early,
had left three ``HB4xp67`` and a ``BUFx4`` on ``msk_data[97]``. The
eco's stream section took it to +3.3 ps at sign-off's port reference
(172 swaps), with +6.0 ps of hold at FF (R19: +10.2 and +2.9 ps).
Sign-off passed 30 groups, slack, electrical, routing, LVS, IR and DRC
among them; it failed ``rebuilt`` only, because the views of that
folder were not copied (474 to 486 Liberty entries per corner differ
from R19's committed views), and ``lock`` was not applicable, the
folder having no lock. Flat timing passed in both modes at every
corner (func SS setup +3.3 ps, FF hold +6.0 ps).

First start. The repair's setup repair stopped at its first move with
a segmentation fault in ``Resizer::stitchTrees``, called from the
buffer removal's slew estimate (``UnbufferMove``). The stage now runs
its setup repair with ``-skip_buffer_removal``; a removed buffer would
also route its nets again.

Second start (``runs/r20/second_start.txt``). The repair read -34.7 ps
of setup and -6.0 ps of hold at FF on the first start's routed top
(own extraction), resized 25 cells (24 threshold voltage swaps),
inserted 28 hold buffers (RSZ-0064: not every hold check within its
margin) and rerouted 187 nets: 403 violations after the first
iteration, 0 after the sixth, 24.3 minutes and 33.0 GB at peak at 12
threads, beside another run. The eco read the repaired top at -39.5 ps
of setup and +5.6 ps of hold at FF, and ended at +3.8 ps of setup at
sign-off's port reference (44 swaps). The tile passed with the release
bars. The top's sign-off passed its groups up to power and was then
stopped by the out-of-memory killer (its Python process at 14.6 GB,
beside the third start's tile detailed route and top global route); of
the own checks, the five that ended had passed. The start was stopped
there, since the third start holds the flow that is kept.

The repair's count of removed wires reads 0 in every run. A probe on
R19's routed top (one buffer moved one site and swapped to SL between
``global_route -start_incremental`` and ``-end_incremental``) showed
its two nets' wires removed by ``-end_incremental``: the incremental
global route removes the wires of the nets it routes again, so the
stage's own removal finds none left on the nets of resized and added
cells. Which call removed them before the stage's loop was not traced.

Third start. On the third start's routed top the repair read -35.7 ps
of setup and -6.2 ps of hold at FF, resized 39 cells (35 threshold
voltage swaps, 4 up), inserted no hold buffer (RSZ-0064), and its
detailed route stopped in its third iteration (53 violations after the
second) with DRT-1231: ``grid_load_data[15]$_DFFE_PP_/SI`` has no
access point. Its hold repair had inserted buffers on
``msk_data[102]``'s path and undone them (0 kept, hold left at
-10.0 ps by its own reference), and on undoing them the incremental
global route warned four times that it could not restore two nets'
routing from their guides (GRT-0304, pins of ``hold26909``,
``hold30960`` and ``hold30961`` not covered); the two runs of the stage
that ended clean show no such warning. Whether that, or a move of the
flop or of a cell beside it, left the pin without access was not
traced. The stage has now
stopped inside the tool in three of five runs in the chain or as a
trial (R18, R20 first and third starts), and ended clean in two (R19's
trial and R20's second start), so it left the chain again: the eco and
finish stages start from the routed layout, and the eco's threshold
voltage swaps are the only repair after routing in the chain. It stays
as ``make tulle_rdr-route_repair``.

4. A register on a branch net of the tree
=========================================

The third start's top sign-off failed its clocks group alone: 90.9 ps
of clock slew at TT (at most 60) at ``gather_pix_data[539]``'s clock
pin, in both modes, one pin of 6,096. Its net
(``runs/r20/third_start.txt``, last section) is not a leaf net:
``clknet_2_0_0_clock_tap_spine_east_net`` is a branch net of the east
spine tap's tree, whose ``BUFx8`` drives ten leaf buffers, a clock
load cell and this one register, 94.8 um east of the driver. The tree
builder had hung the register there. The tree stage's check of
registers far from their driver (``flow/tulle_rdr/post_cts.tcl``) read
only the leaf nets (``clknet_leaf_*``), so it never saw it. Of the 153
registers on branch nets, two more stood farther than 30 um from their
driver (``gather_pix_data[289]`` and ``[290]``, 59.4 and 59.7 um, on
the west tap's tree).

The check now reads every net of a tap's tree, branch nets included,
and moves a far register only to a leaf net of the same tap, or gives
it a driver of its own where no leaf is within reach (commit
``e7b8d43``). No other sign-off group failed in the third start
(section 5), so the fix is taken from the tree stage on.

5. Third start: figures and sign-off
====================================

Stage figures, detailed routing and the eco are in
``runs/r20/third_start.txt``. The top's detailed route ended with 0
violations after 5 iterations in 31.1 minutes and 28.55 GB at 12
threads; the eco ended at +10.6 ps of setup at SS (+10.4 ps at
sign-off's port reference) and +2.0 ps of hold at FF, with 292
threshold voltage swaps. The tile passed sign-off with the release
bars (29 checks). The top's sign-off (``--record``) was stopped once
its clocks group had failed; every other group that had ended passed,
``lock``, ``rebuilt``, ``electrical``, ``slack``, ``lvs`` and ``ir``
among them. The own checks that had ended passed, and four of the six
flat timing sessions passed (func SS setup +6.3 ps, FF hold +2.2 ps).

Hold buffers (``runs/r20/hold_census.txt``): 2,530 in the final
netlist (R19: 3,006). By the pin their chain ends at: bus stage 1
inputs 1,025 (R19: 1,024), gather scan inputs 550.5 (560.5), mask
stream registers 336 + 18 (317), gather data inputs 259 (209), tile
window inputs 37.5 + 29.8 and ``tile_node_data`` 16 (tile inputs in
R19: 307), staging registers 24.5 (163.0), SRAM inputs 21.5 (164.5).
The fall lies on the tile, SRAM and staging inputs; the floorplan in
name order moved the memories (section 2), and whether that is the
cause was not traced.

6. Fourth start
===============

The fourth start took a copy of the third start's build folder to
commit ``e7b8d43`` with the same make command; make rebuilt the top
from its tree stage (whose script changed) and reran the tile's
sign-off. The machine was shut down during the run, and its build
folder was lost with it; no figure of it is kept here. Run R21 builds
commit ``e7b8d43`` from an empty build folder in one make command.

7. Read and not acted on
========================

- The post-route repair's hold repair counts the stream inputs 22 ps
  early, as the stages before routing do, and on the trial it left
  ``HB4xp67`` cells on ``msk_data[97]`` that cost 51.4 ps of setup,
  which the eco then recovered. With the stage out of the chain this
  was not changed.
- The tool documentation describes a way past DRT-1231 in an eco's
  detailed route (destroy the wires of the nets around the pin without
  access and route again). The stage does not do it; it was not tried.
- Detailed routing ran 5 iterations in the third start and 6 in R19
  on similar guides; the difference was not read.
