.. ==========================================================================
.. r09_top_rebuild.rst
.. Run record: top on the opened tile abstract, to detailed routing
.. ==========================================================================

=================================================
R09: top on the opened tile abstract
=================================================

The top was rebuilt from synthesis on the views of the R08 tile, whose
abstract opens its M5 pins, at twelve threads, with the floorplan of run
R07. Its RTL is that before the gather's reset fix (commit ``f58fde9``),
which came later in the same pass, so this layout is a trial of the flow
and not of the current RTL.

Clock tree
==========

The tree and its repair took 217 s. The results are given in the
following table (SS setup, SS and FF hold, ps; estimated parasitics).

===================  ==========  ========  ========  ========  ===========
Stage                Cells       Setup     Hold SS   Hold FF   Utilization
===================  ==========  ========  ========  ========  ===========
Placement            35,125      +52.1     --        --        61.7%
Tree, before repair  --          -19.6     -132.1    -96.6     --
Tree, after repair   44,039      +1.8      +11.8     +4.3      62.1%
Global route         44,313      -48.5     +0.6      -5.7      62.1%
===================  ==========  ========  ========  ========  ===========

The clock latency at SS runs from 510 ps (gather registers) to 760 ps (the
read clock of an output queue memory, hung on a register leaf 56 um
away), a skew of 250 ps, and repair again needed about 9,000 hold
buffers.

Global routing
==============

FastRoute with the common stage's repair stopped in the first setup
repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (749, 265) usage=65535 limit=3400

The error came from the incremental router, which repair drives. The
top's own ``global_route.tcl`` repairs on the first route's estimates
and then routes again in full. Both routes ended without overflow (the
first after 8 extra iterations), and the stage took 920 s. Setup repair
took the estimate from -78.0 to -45.0 ps, and 7 endpoints were left,
the worst of them the tile reset register of tile 7, which ``rst_n``
reaches from the west edge. Hold repair added 210 buffers.

Detailed routing
================

Pin access took 6.4 minutes. The first iteration ended with 14,069
violations after 83 minutes and 22.4 GB, against 10,730 in 19 minutes on
the probe of run R08 (placed abstract, no clock tree, eight threads).
Its CPU time was 5 h 21 min, 2.3 times the probe's, and it used 3.9 cores
on average against 7.1. Sign-off runs of the tile and of the top's
function checks ran on the same machine during this route, and the runs
below show that they, not the design, slowed it. The densest bins of the
top's own cells lie where the spine crosses the centre column (x = 260
to 320 um, y = 120 to 180 um), in this run and in the probe alike.

The densest bins of each run are listed in the following table (cells
and pins in a 20 x 20 um bin, area share of the bin).

=====================  ===========================  ===========================
Bin (x, y in um)       R09 after global routing     R08 probe, placed
=====================  ===========================  ===========================
260-280, 120-140       1,887 cells, 63.5%, 9,897    1,532 cells, 56.2%, 8,476
260-280, 160-180       2,046 cells, 59.3%, 10,517   1,602 cells, 50.1%, 8,753
300-320, 160-180       1,630 cells, 57.0%, 8,338    1,320 cells, 49.4%, 7,071
260-280, 140-160       1,871 cells, 52.5%, 10,321   1,848 cells, 52.6%, 10,210
=====================  ===========================  ===========================

Route on a quiet machine
========================

The route was stopped early in its second iteration, and its first
iteration was run twice more on the same database at twelve threads with
no other job on the machine, once as before and once with the 424 clock
nets held out (made special and their guides cleared). The runs compare
as the following table shows.

=========================  ===========  ===========  ===============
Figure                     R09 route    Quiet        Quiet, no clock
=========================  ===========  ===========  ===============
Pin access (minutes)       6.4          2.6          2.7
Iteration 0 (minutes)      83.3         28.6         24.0
CPU time (hours)           5.35         5.18         4.38
Cores used on average      3.9          10.9         11.0
Violations after it        14,069       14,069       11,408
Peak memory (GB)           23.4         25.8         25.6
=========================  ===========  ===========  ===============

The same iteration gave the same violations in a third of the time, so
the slow route did not come from the design. The quiet runs were started
by hand at twelve threads. The flow's own stage ran at four, because
``setup.tcl`` sets the count from ``THREADS``, which make exported at its
default of 4 and which overrode the level's count of 12 (found in run R10
and corrected in the Makefile). The route's 3.9 cores are that count, so
the sign-off runs on the same machine were not the main cause. The clock nets, which route from M4 up through the
densest bins, cost about a sixth of the time. The next pass routes the
top with no other job running.

.. image:: images/tulle_rdr_grt.png
   :alt: Top of run R09 after global routing
