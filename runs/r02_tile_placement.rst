.. ==========================================================================
.. r02_tile_placement.rst
.. Run record: tile through detailed placement at 0.941 ns
.. ==========================================================================

========================================
R02: tile through detailed placement
========================================

The tile was taken through the project's flow (synthesis, scan swap,
floorplan at 58%, grid, timing-driven global placement, chain stitching,
repair at SS and legalization) at full size, with ideal clocks, scan
flops, clock gates, 5% derates and 28 ps of setup uncertainty in. The
first runs were at ``PIXELS`` = 4, before the width was set (R01).

The runs are listed in the following table.

======  ==============================================  ========  ==========  ======
Run     Change                                          WNS (ps)  TNS (ps)    SLVT
======  ==============================================  ========  ==========  ======
a (4)   First run, ``scan_en`` timed at the period      -34.9     -626        4.5%
b (4)   ``scan_en`` timed over ten cycles in the flow   -8.8      -105        2.2%
c (3)   ``PIXELS`` = 3                                  -10.0     -120        2.8%
d (3)   Yosys ``-booth`` multipliers (rejected)         -61.9     -572        10.6%
e (3)   Repair margin of 15 ps                          -3.1      -3          7.2%
f (3)   Margin, and repair again after legalization     +16.2     0           7.2%
======  ==============================================  ========  ==========  ======

Run a lost most of its slack on ``scan_en``. Global placement's own repair
had built a chain of 30 buffers on it, because it drives about 3,000 SE
pins and was timed like data at the functional period. Sign-off holds
``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so only the flow's
SDC leaves it free, to give the shift paths hold repair, and it times it
over ten cycles there. That setting is the flow's alone and is not part
of either sign-off mode. Booth recoding gave deeper carry trees in the
8 x 12 products and was dropped. Repairing with a small margin and once
more after legalization closed the last few paths.

The final figures at ``PIXELS`` = 3 are given in the following table.

============================  ====================
Figure                        Run f
============================  ====================
Synthesized cells             23,828
Placed cells                  27,441
Cell area                     3,514 um2
Die                           46.224 x 125.820 um
Utilization at floorplan      57.8%
Utilization after placement   64.5%
Worst setup slack (SS)        +16.2 ps
Hold slack (SS, ideal)        +12.6 ps
SLVT share                    7.2%
Scan chains                   7, of 365 or 366 flops
============================  ====================

The worst path is the weighting unit's 44-bit sum of two partial
products::

    Startpoint: u_weight.partial_high[2]$_SDFF_PN0_
    Endpoint: u_weight.product[43]$_SDFF_PN0_
    arrival 868 ps, required 884 ps

The next tightest paths, each with under 30 ps of slack, are the 8 x 12
products of the MAC array (each window pixel bit fans out to twelve
multipliers) and the evaluator's area sum. No clock tree, routing or
extraction was run, so the slack is an estimate at placement.
