.. ==========================================================================
.. r01_tile_width.rst
.. Run record: first tile synthesis and the choice of PIXELS
.. ==========================================================================

===========================================
R01: first tile synthesis, choice of PIXELS
===========================================

The tile was synthesized with the flow's own script (LVT mapping, Kogge-Stone
carry lookahead, no full-adder cells, ABC delay script, SS Liberty) at each
allowed tile width. ``PIXELS`` = 4 came from the flow's synthesis stage, and
3 and 5 from the same script on a copy of the RTL with only the package value
changed. The RTL was the first complete tile version.

The counts are given in the following table.

========  =======  ======  ==============  ====================================
PIXELS    Cells    Flops   Area (um2)      Distance from 24,000 cells
========  =======  ======  ==============  ====================================
3         23,828   2,560   2,964           -172
4         28,514   3,016   3,552           +4,514
5         32,837   3,474   4,087           +8,837
========  =======  ======  ==============  ====================================

``PIXELS`` is set to 3, the width that comes nearest the planned 24,000 cells
a tile. The strip is then 48 pixels wide and the throughput target follows as
16 x 3 / 82 = 0.585 pixels a cycle (585 pixels a kilocycle). The locked
throughput goal of 780 is the figure for ``PIXELS`` = 4, so it stands as an
open item until the limits follow the chosen width.

Note that ``PIXELS`` = 5 would not have fitted the 7 scan chains of 450 flops
that the plan fixed for it: its 3,474 flops need 8 chains. The plan had
estimated about 2,900.

Excerpt of the synthesis statistics at ``PIXELS`` = 4::

    28514  3552.33 cells
     3016  879.466   DFFHQNx1_ASAP7_75t_L
        9    2.362   ICGx1_ASAP7_75t_R
