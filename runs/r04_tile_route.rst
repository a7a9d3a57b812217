.. ==========================================================================
.. r04_tile_route.rst
.. Run record: tile clock tree, routing and GDS
.. ==========================================================================

=================================
R04: tile clock tree to GDS
=================================

The placed tile of R02 was taken through the new stages: the clock tree
with the SDC read again after it and repair at SS and FF together,
global routing with repair, detailed routing on M2 to M5, fill,
extraction with the kit's rules and GDS. The tree is planned from the
floorplan. The clock pin sits on the bottom edge, a BUFx12 root drives a
vertical M5 trunk, BUFx4 and BUFx8 leaves serve clusters of 20 flops
within 15 um, and the levels are balanced because each of the nine clock
gates starts a branch of 130 to 350 flops. The run used 8 threads.

The slack after each step is given in the following table (ps, extracted
only at the last step).

============================  ============  ============  ============
Step                          Setup SS      Hold SS       Hold FF
============================  ============  ============  ============
Tree, before repair           -17.5         -28.7         -25.3
Tree, after repair            +7.0          +18.5         +5.2
Global route, before repair   -19.8         +19.0         +2.0
Global route, after repair    -13.4         +19.9         +2.6
Final, extracted              +4.0          +18.0         +3.3
============================  ============  ============  ============

Hold repair after the tree added 1,061 buffers, and the tile grew from
27,441 to 29,033 cells (67.4% of the core). Global routing had no
overflow (M2 44%, M3 51%, M4 7%, M5 10% of the tracks), and detailed
routing converged in four iterations::

    violations 3138 -> 418 -> 239 -> 8 -> 0
    DRC violations                    0
    2001.59 s, 8846360 kB

Insertion delay at the flops is 190 to 243 ps at SS and 109 to 141 ps at
FF. The clock gates take the clock about 120 ps ahead of their flops, so
their enable paths lose that time, and setup still met after repair.
The repair margin of 15 ps was not reached (RSZ-0062). The worst setup
path is still the weighting unit's product sum, and FF hold ends 3.3 ps
from zero, under the 6 ps margin, because legalization takes some back.

Not run: KLayout DRC and LVS on the GDS, the sign-off command, and the
port-register skew against the tree. The antenna count of 0 says
nothing, because the ASAP7 LEFs carry no antenna rules. A few RVT XOR,
XNOR and HAxp5 arcs do not map from the FF tables to the SS ones
(STA-1111), so FF hold on those cells is somewhat optimistic.
