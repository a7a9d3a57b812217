.. ==========================================================================
.. r21_release.rst
.. Run record: both levels from an empty build folder in one make command
.. ==========================================================================

========================================================================
R21: both levels from an empty build folder in one make command
========================================================================

Both levels were built from an empty build folder on commit ``e7b8d43``
with ``make -j5 signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr
RELEASE_LEVELS=rdr_tile`` (tile stages at 4 threads, top stages at 12),
in one command: 2 h 12 min to the top's sign-off, whose run took
another 70 minutes, with a CI run beside the first 13 minutes and the
tile's sign-off beside the top's detailed route. Then the eco route
stage (commits ``6935425`` and ``9207f68``, section 4) ran on a copy of the build folder, followed by the finish
stage and sign-off's ``parasitics`` and ``electrical`` groups alone.

1. Changes since R19
====================

Those of R20 (its record): the floorplan, pre-placement and tree stages
take instance lists in name order; the post-route repair is out of the
chain; the tree stage's far-register check reads every net of a tap's
tree, branch nets included.

2. Stages
=========

``runs/r21/stages.txt``. The floorplan repeats R20's third start in
name order (aligner band 5,589 cells, 11.34 um). The tree stage found 8
registers farther than 30 um from their driver, moved 7 and gave 3 a
driver of their own, ``gather_pix_data[539]`` among them (95.1 um from
its branch driver, then 52.9 um from the nearest leaf). Global routing's
repair ended at -30.1 ps of setup (session reference), detailed routing
with 0 violations after 7 iterations (75.7 minutes, slowed by the runs
beside it, 28.2 GB), the eco at +3.2 ps of setup and +2.1 ps of hold at
FF by sign-off's port reference (63 swaps for setup, 41 stream path
cells, 24 slew drivers). The routed netlist holds 2,534 hold buffers
(``runs/r21/hold_census.txt``; R20's third start 2,530, R19 3,006).

3. Sign-off and own checks
==========================

Tile, with the release bars: SIGNOFF PASS, 29 passed, its views equal
to the committed ones. Top, with ``--record``
(``runs/r21/signoff_summary.txt``): SIGNOFF FAIL, 30 groups passed,
``electrical`` failed. The clocks group passes: the register on a
branch net that failed R20's third start is mended. Setup +3.2 ps, hold
+2.1 ps, 156.39 mW, drc passed. Every own check passes
(``runs/r21/own_checks.txt``), flat timing included (func SS setup
+3.2 ps, FF hold +2.1 ps). ``runs/signoff.csv`` and the committed top
timing models stay R19's, since this sign-off failed.

4. Slew limited by the wire, and the eco route stage
====================================================

The electrical group read 334.0 ps at FF and 321.3 ps at SS against
320 ps at 16 loads of ``net15522``. Its driver ``place15522``, a
``BUFx6f`` already in SL, switches at 31 ps from a 77 ps input; its 60
loads (29.6 to 53.9 fF of pin capacitance) spread up to 20 um south of
it on 15.4 fF of wire, and the wire's resistance makes the slew at the
far loads. The global-route stage's fan-out split had kept the net
(60 sinks, -29.2 ps of setup then). The eco's slew section moves a
driver to SL only, so it could not mend this.

The eco route stage (``flow/tulle_rdr/eco_route.tcl``) gives such a
net's far loads a buffer at their centroid and routes the changed nets
again (flow notes). Its first run stopped at once: ``tee`` passes its
command on without substituting variables (STA-0574); the command is
now built as a list, in the post-route repair too. On a copy of R21's
build folder (``runs/r21/eco_route.txt``) the stage found this net
alone, put 48 loads behind a ``BUFx4f`` SL, and routed clean
(77, 51, 51, 0 violations, 40.7 minutes, 31.3 GB at 12 threads). The
finish stage then read +5.2 ps of setup and +1.9 ps of hold at FF (its
own reference) and no slew violation. Sign-off's ``parasitics`` and
``electrical`` groups were run alone on that layout (section 5); the
full sign-off and the own checks were not run on it. The item stays on
the pending list.

5. Electrical groups on the eco route's layout
==============================================

``signoff run signoff/tulle_rdr.toml --only parasitics,electrical``
on the eco route's finished layout, with its own output folder, read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 162 s
   SIGNOFF PARTIAL tulle_rdr (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, slack, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

A partial run signs nothing off; it shows only that the slew misses
are gone on this layout.

6. Read and not acted on
========================

- The done-when of the closure work is not met: the one make command
  from an empty folder ended in SIGNOFF FAIL, and the layout with the
  eco route has not had a full sign-off.
- The fan-out split after global routing keeps a net without setup
  room; buffering by distance there, before routing, was not tried.
- The tile's finish stage ran again in the eco route's folder, since
  ``finish.tcl`` changed (it reads ``FINISH_DB``); its output was not
  compared with the first one.
- The post-route repair's DRT-1231 retry has not run.
- The flow's repairs still never read the shift constraints.
