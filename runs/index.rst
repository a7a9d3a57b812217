.. ==========================================================================
.. index.rst
.. Table of implementation runs
.. ==========================================================================

=================
Tulle-RDR runs
=================

Each run that decided something has a record beside this table. Slack is
at SS in ``func`` with ideal clocks until a clock tree is built, and
overflow and DRC counts are given only where routing was run. R05 gives
the sign-off command's slack, R06 and R07 the slack after the tree's
repair (R06 on the 24 um spine, whose global route did not finish), and
R07's detailed route did not finish either. R08 gives the sign-off
command's slack again. R09 gives the slack estimated at global routing
and the router's violations after its first iteration, because its
detailed route did not finish in the pass. R10 gives the sign-off
command's slack and the router's violations at the end of routing, and
R11 the same from the sign-off groups that were run on it one by one.
R12 is the release run of both levels from an empty build folder, R13
a rebuild of the top from R12's placement, R14 a rebuild of both
levels from an empty build folder, R15 new tile views with the top
rebuilt on them from its floorplan, and R16 both levels from an empty
build folder with the fan-out split, R17 both levels from an empty
build folder in one make command, R18 both levels from an empty
build folder with the SRAM clocks from the tap nets, and R19 both levels
from an empty build folder with the stream inputs held for flat
timing's port reference, each with the sign-off command's slack. R20
gives its third start, whose top sign-off failed the clocks group and
was stopped there, with the flow's final report's slack for the top.
R21 builds both levels from an empty build folder in one make command,
with the sign-off command's slack. R22 rebuilds the top from synthesis
on the repaired RTL and signs the tile off again with ``--record``, with
the sign-off command's slack. R23 builds both levels from an empty build folder
in one make command with ``rst_n``'s registers in the west column, with
the sign-off command's slack.

The runs are listed in the following table.

=====  =========  ==================  ========  ========  =========  ========  ======  ============  ======================
Run    Level      Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)    Record
=====  =========  ==================  ========  ========  =========  ========  ======  ============  ======================
R01    rdr_tile   synthesis           --        --        --         --        --      2,964 cells   r01_tile_width.rst
R02    rdr_tile   detailed placement  +16.2     0         +12.6 SS   --        --      5,816 die     r02_tile_placement.rst
R03    tulle_rdr  detailed placement  +3.5      0         -10.8 FF   --        --      154,379 die   r03_top_placement.rst
R03/4  tulle_rdr  detailed placement  +2.6      0         -11.6 FF   --        --      154,379 die   r03_top_placement.rst
R04    rdr_tile   GDS                 +4.0      0         +3.3 FF    0         0       5,816 die     r04_tile_route.rst
R05    rdr_tile   GDS, sign-off       +4.0      0         +2.6       0         0       5,816 die     r05_tile_signoff.rst
R06    tulle_rdr  global route        -7.0      -7.0      +3.7 FF    155,433   --      154,379 die   r06_top_global_route.rst
R07    tulle_rdr  detailed route      -17.7     -52.7     +4.3 FF    1,886     --      172,907 die   r07_top_floorplan_route.rst
R08    rdr_tile   GDS, sign-off       +3.3      0         +6.2 FF    0         0       5,816 die     r08_tile_rebuild_pin_access.rst
R09    tulle_rdr  detailed route      -48.5     -380.4    -5.7 FF    0         14,069  172,907 die   r09_top_rebuild.rst
R10    tulle_rdr  GDS, sign-off       -16.9     -33.3     -40.6 FF   0         0       172,907 die   r10_top_route.rst
R11    tulle_rdr  GDS, sign-off       -4.4      -4.4      -3.8 FF    0         0       172,907 die   r11_top_closure.rst
                  groups
R12    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r12_release.rst
R12    tulle_rdr  GDS, sign-off       +2.6      0         -1.8 FF    0         0       172,907 die   r12_release.rst
R13    tulle_rdr  GDS, sign-off       +6.0      0         -2.2 FF    0         0       172,907 die   r13_closure.rst
R14    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r14_release.rst
R14    tulle_rdr  GDS, sign-off       +3.3      0         +2.6 FF    0         0       172,907 die   r14_release.rst
R15    rdr_tile   views, release      +3.3      0         +6.2       0         0       5,816 die     r15_views.rst
R15    tulle_rdr  GDS, sign-off       +14.8     0         +2.0 FF    0         0       172,907 die   r15_views.rst
R16    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r16_release.rst
R16    tulle_rdr  GDS, sign-off       +5.9      0         -3.1 FF    0         0       172,907 die   r16_release.rst
R17    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r17_release.rst
R17    tulle_rdr  GDS, sign-off       +3.3      0         +2.2 FF    0         0       172,907 die   r17_release.rst
R18    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r18_release.rst
R18    tulle_rdr  GDS, sign-off       +9.3      0         +2.3 FF    0         0       172,907 die   r18_release.rst
R19    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r19_release.rst
R19    tulle_rdr  GDS, sign-off       +10.2     0         +2.9 FF    0         0       172,907 die   r19_release.rst
R20    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r20_release.rst
R20    tulle_rdr  GDS, sign-off FAIL  +10.6     0         +2.0 FF    0         0       172,907 die   r20_release.rst
R21    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r21_release.rst
R21    tulle_rdr  GDS, sign-off FAIL  +3.2      0         +2.1 FF    0         0       172,907 die   r21_release.rst
R22    rdr_tile   GDS, record         +3.3      0         +6.2       0         0       5,816 die     r22_release.rst
R22    tulle_rdr  GDS, sign-off       +4.5      0         +2.1 FF    0         0       172,907 die   r22_release.rst
R23    rdr_tile   GDS, release        +3.3      0         +6.2       0         0       5,816 die     r23_release.rst
R23    tulle_rdr  GDS, sign-off       +13.9     0         +4.0 FF    0         0       172,907 die   r23_release.rst
=====  =========  ==================  ========  ========  =========  ========  ======  ============  ======================
