.. ==========================================================================
.. r08_tile_rebuild_pin_access.rst
.. Run record: tile rebuilt with more hold margin, open pins in its abstract
.. ==========================================================================

=========================================================
R08: tile hold margin, tile pin access and the Vt ECO
=========================================================

The tile was rebuilt from an empty build folder with three changes, at
four threads, and the top's routing was tried on its placed abstract.

Changes
=======

Flat timing on the R06 top read hold inside the tiles 6.6 ps worse than
the tile alone, and the R05 tile kept only 2.6 ps of the 6 ps margin it
was repaired to, so the tile is now repaired to 10 ps of hold.

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer
of the tile with one obstruction, its 288 M5 signal pins included. The
top could then reach a pin only by a via from M6, and with the pins on
every second M5 track (96 nm) the M6 tracks along the pin edge were
exhausted. That is the pin-edge overflow of run R06 and the slow first
pass of run R07. ``scripts/lef_pin_access.py`` now cuts each signal pin,
one M5 spacing (24 nm) either side, out of the M5 obstruction, from the
tile edge to the pin's inner end, so that the top runs onto the pin along
M5. The rest of the obstruction stays, so the tracks between the pins
stay covered::

    lef_pin_access: 288 signal pins opened on M5, 1 obstruction rectangles became 290

A new ``eco`` stage between detailed routing and finish (``flow/common/eco.tcl``)
extracts the routed level and swaps cells on the worst path under 3 ps
to SL, and the path's two registers once no other cell is left. L, R and
SL cells share their layout, so no wire moves. A round that would take
FF hold below zero is undone.

Tile results
============

The rebuilt tile routed clean in 66 minutes but missed setup on one
multiplier path, which sign-off confirmed on the routed database::

    fail setup/func/SS: -0.008944 ns (at least 0), pin_taps[37]$_SDFF_PN0_/QN to
    u_mac_array.g_pixel[1].g_kernel[3].product[18]$_SDFF_PN0_/D; 1 of 5129 endpoints miss

The eco stage moved 25 cells to SL in 5 rounds. The figures of the flow's
own timing after each stage are given in the following table (ps,
extracted parasitics from routing on).

===================  =======  ========  ========  ========  ===========
Stage                Cells    Setup SS  Hold SS   Hold FF   Utilization
===================  =======  ========  ========  ========  ===========
R05 tile, final      29,033   +4.0      --        +3.3      67.4%
Global route         --       -14.4     +23.9     +5.8      --
Detailed route       --       -8.9      +24.1     +6.8      --
ECO                  --       +3.3      +19.1     +6.2      --
Final                29,465   +3.3      +19.1     +6.2      68.0%
===================  =======  ========  ========  ========  ===========

The larger hold margin bought 3.4 ps of FF hold over R05 and cost about
12 ps of setup, which the SL swaps gave back.

Sign-off
========

The first sign-off run on the swapped tile failed routing and DRC::

    fail rules/Min_Area/M2: 6814 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 13371 of 'enclosure of V1 by M2 on one side : 5nm'
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The eco stage had extracted its own session's copy of the routed tile
and written that copy, without the router's patches. It now writes its
swaps as a list, and the finish stage makes them again on the routed
database. The views came out byte for byte as before. The second run
passed every check but the record, because the routed wire length
(104,560 um) lay more than 2% from the R05 figure (99,868 um). A run with
``--record`` then ended in SIGNOFF PASS (26 checks passed, 8 not
applicable) and wrote the figures to ``runs/signoff.csv``. The routed
tile keeps 9.9% SLVT cells, and the floorplan, scan and scan path checks
pass on it.

Top routing probe
=================

The top of run R07's floorplan was placed on the tile's placed abstract
(whose Liberty has no clock tree, so its timing was not read) and routed
without a clock tree, the clock net held out of routing, at eight
threads. FastRoute ended without overflow after 7 extra iterations in
247 s, against 155,433 gcell overflows on the old abstract (run R06).
Detailed routing took the following course.

==============  =========  ==========
Step            Minutes    Violations
==============  =========  ==========
Pin access      3.3        --
Iteration 0     19.3       10,730
Iteration 1     22.0       1,652
Iteration 2     6.7        1,147
Iteration 3     2.7        56
==============  =========  ==========

Pin access took 3 minutes against 8, and the first pass 19 minutes
against about 90 (run R07). The probe stopped after four iterations by
design. The top is therefore built on the routed tile's views with
FastRoute and the common global route stage, repair included, and
detailed routing runs to completion (run R09).

.. image:: images/rdr_tile_routed.png
   :alt: Routed tile of run R08, turned a quarter
