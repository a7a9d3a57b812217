.. ==========================================================================
.. r12_release.rst
.. Run record: release run of both levels from an empty build
.. ==========================================================================

=========================================================
R12: release run, tile trunk and repair bounds
=========================================================

Both levels were rebuilt by ``make signoff`` in a clean clone with an
empty build folder, at the pinned thread counts (tile 4, top 12), on the
flow of commit ``26f616e`` and the RTL of ``f58fde9``. The top was built
on the tile's committed views while the tile was rebuilt beside it. The
changes since run R11 were judged on R11's placement at the tree, and
in the run itself at the tree and global routing before its one
detailed route.

The run was resumed twice by make from its checkpoints, with no input
changed. The top's global routing was stopped once by a process kill
aimed at another build and was run again from the tree's checkpoint.
The sign-off runs then stopped at once, because the command takes
``--release`` and ``--record`` only in runs of their own, and they were
started again with the tile held to the release bars and the top
recording its figures (``RELEASE_LEVELS`` and ``RECORD_LEVELS`` of
``make signoff``). The own checks ran in the first make, on the same
layout.

1. Changes
==========

1.1 Tile clock trunk
--------------------

In R11 the tile clock pins hung on the region trees and were clocked at
442 to 475 ps at SS, and the tiles add 174 to 205 ps of their own
(minimum and maximum clock tree path of the tile's Liberty). The tiles'
registers therefore came about 150 ps after the top's (mean 505.8 ps),
and flat timing, which counts the 41,000 tile registers in the mean
arrival that the port budgets refer to, read -146.9 ps of setup at the
ports. The tile pins now have a trunk of their own from the root buffer
along the spine centre line, a ``BUFx8`` at each pin, and are balanced
at their pin's arrival plus the tile's insertion delay against the top's
taps (specification, section 8.3).

A trunk from the root reaches the farthest tile no sooner than about
400 ps at SS, since the trunk takes about 50 ps per 80 um, so the east
tiles' registers come at about 650 ps and set the latency. The top's
taps were delayed to them, and the other tiles by their own chains.
The tap means after the balance are given in the following table (SS,
placement parasitics).

==============  ===============  ===============
Tap             R11 (ps)         R12 (ps)
==============  ===============  ===============
west            458.1            628.6
spine_west      492.8            657.8
centre          491.1            647.7
north           494.2            662.4
south           501.4            671.4
spine_east      504.9            669.4
east            498.8            669.3
bus_in          469.0            613.0
bus_out         495.9            665.4
16 tiles        --               645.8 - 659.5
==============  ===============  ===============

The balance added 186 delay buffers. The cost is about 150 ps more
insertion delay at the top, which the chip's tree must match
(integration notes, section 3).

1.2 Reset registers, long wires, SRAM hold
------------------------------------------

The gather's reset register stood in the centre column in R11, 290 um
from ``rst_n``, and missed setup at SS by 4.4 ps. It takes ``rst_n``
through one gate, so the placement script, which fixed only the
registers that take the pin directly, passed it over. The units' and the
gather's reset registers now stand in the west column with the tiles'
(``reset registers: 16 of the tiles and 2 of the units and gather fixed
in the west column, at most 0.303 um from the rst_n pin's row``).

R11's worst routed slews were ``BUFx3`` drivers of 104 and 153 um wires
(346 and 395 ps at SS against 320 ps), which the estimates at global
routing had passed with 20% of margin. Every repair before routing now
also buffers wires over 100 um: 2,805 long wires at placement (3,094
buffers) and 654 at global routing.

Sign-off read -3.8 ps of hold at FF on four grid store SRAM inputs in
R11, where global routing had read +6.0 ps, because the routed SRAM
clock wires came out later than estimated. The flow's hold repairs see
18 ps of hold uncertainty at the SRAM clock pins instead of 8 ps.

2. Stages
=========

The stages are summarized in the following table (SS setup, SS and FF
hold, ps; estimated parasitics up to global routing, extracted after).

=========================  ==========  ========  ========  ========  ===========
Stage                      Cells       Setup     Hold SS   Hold FF   Utilization
=========================  ==========  ========  ========  ========  ===========
Placement                  40,506      +52.1     --        --        62.1%
Tree, before repair        --          -20.8     -57.0     -48.9     --
Tree, after repair         47,877      +4.8      +15.1     +3.4      62.5%
Global route               --          -40.4     +14.8     -24.8     --
Repair on that route       49,362      +3.4      +18.4     +1.2      62.6%
Detailed route, extracted  49,362      -7.5      -0.5      -9.3      62.6%
Eco swaps, final           49,362      +11.3     +14.3     -1.8      62.6%
=========================  ==========  ========  ========  ========  ===========

The routed netlist holds 6,976 hold buffers (instances named ``hold``),
against 8,354 in R11's and 8,191 in R10's routed netlists counted the
same way. The resizer's own messages read far fewer (39 and 11 at the
tree and 205 at global routing here, 3,155 and 179 in R11), so the
figures of earlier records that came from those messages understate the
count. The target of hundreds is missed.

Global routing ended with no overflow. Detailed routing ended with no
violation after 7 iterations (8,613, 1,854, 1,154, 53, 6, 6, 0) in 85.5
minutes at 12 threads and a peak of 29.1 GB, with the tile's sign-off
run beside it at the lowest priority. The eco stage moved 26 cells to
SLVT for setup and 15 to RVT for hold, and passed over 7 hold endpoints
for want of setup room, all of them SI or SE pins, whose paths the flow
times with ``scan_en`` free. The stages' figures are the flow's own, on
both corners in one session; sign-off's follow in section 3.

3. Sign-off
===========

The tile's run with the release bars ended in SIGNOFF PASS (29 checks
passed; frozen, macros, antenna, levels and faults not applicable), with
+3.3 ps of setup and +6.2 ps of hold and 0.31% of IR drop, the figures
of R08's layout. Its views equal the committed ones.

The top's full run with ``--record`` on the flow's commit read the
groups in the following table and ended in SIGNOFF FAIL against R11's
pending rows (26 groups passed; slack, clocks, rebuilt and drc failed,
drc only on its stale pending row). Its drc group read its 354 windows
at about three a minute beside the other jobs and took 2 hours, so the
figures were also recorded by a run of every other group on the same
layout at commit ``c4dfc4d``, with R12's pending rows and views. That
run ended in SIGNOFF PARTIAL: 27 groups passed, slack, clocks and
electrical open with every failure on the pending list, and drc left
out. Both runs recorded the same figures.

====================  ===========================================  ===========================================
Group                 R11                                          R12
====================  ===========================================  ===========================================
Setup                 -4.4 ps at SS, 1 endpoint (``rst_n`` to      met, every mode and corner
                      the gather's reset register)
Hold                  FF -3.8 ps (4 SRAM inputs), TT and SS met    FF -1.8 ps (2 SI pins of the gather's pixel
                                                                   registers), TT and SS met
Slew                  18 pins over 320 ps at SS, worst 394.8 ps    none over 320 ps; 2 tile inputs over the
                                                                   tile views' 100 ps at SS (worst 125.0 ps)
Port skew             37.8 ps, passes                              73.1 ps at SS (515 of 1,502 registers),
                                                                   67.0 ps TT, 63.0 ps FF
Clock slew at TT      54.5 ps, passes                              passes
Static IR drop        VDD 1.94%, passes                            VDD 1.94% (13.6 mV), VSS 1.61%, passes
Power at TT           155.3 mW                                     156.8 mW
LVS                   not run                                      passes (metal trace)
Bench, mutants,       not run                                      pass
coverage, gatesim
Rebuilt views         not run                                      fail in the full run (committed views were
                                                                   R11's), pass on R12's views
DRC                   18 of 354 windows read                       clean on 354 windows (142,809 markers in
                                                                   16 stock rules, not judged)
====================  ===========================================  ===========================================

The port skew miss is new. The check measures each port register's
late arrival, with the 5% derate, against the mean. With the tile trunk
the top's latency at SS is about 660 ps (R11: 506 ps), whose derate
alone is 33 ps, and the bus stage 1 registers, set 35 ps early for input
hold, stand at about 604 ps and pull the mean down to 618 ps, so the
bus stage 2 registers at about 651 ps (683 ps derated) are over. The
worst is ``gather_pix_data[289]``, the last flop of chain 13, at
691.5 ps. A faster tile trunk on upper metal, which would let the whole
tree come down, or taps set closer to the mean, are the next changes.

The hold miss is a scan path from the parser at the west edge to the
gather at the east edge (``u_parser.msk_data_pin[16]`` to
``gather_pix_data[291]/SI``). The eco stage's Vt swaps passed over it
for want of setup room on the cells they would slow.

4. Own checks
=============

The own checks ran in the release run's make on this layout, in one
loop beside the top's sign-off, and the later ones also in a second job
of their own on the same layout when the loop fell behind. Their results
are given in the following table.

===========================  ======  ==============================================
Check                        Result  Note
===========================  ======  ==============================================
rdr_tile-final-check         pass    routed tile
tulle_rdr-final-check        fail,   the chain trace of the release commit ended
                             pass    chains 0 and 1 at nothing and chain 16 at
                                     ``bus_out_data[6]``; with the trace of commit
                                     ``5d5851e`` every chain ends at its scan_out
tulle_rdr-check-cases        fail,   the same trace added chain failures to the
                             pass    channel case; with the new trace it fails on
                                     the keep-out alone, as the case requires
tulle_rdr-bus                pass    placed top, with its bad case
check-cases, check-lef-case  pass    bad cases of the floorplan and abstract checks
check-scan-shift             pass    every chain of both levels
check-scan-paths             pass    both routed levels
check-reset-x                pass    four-state reset of the top RTL
check-own-cases              pass    scan and reset bad cases (also with the new
                                     trace)
check-mutant-proofs          pass    top and tile survivors, with bad cases
flat-timing                  fail    met at SS and TT in both modes; FF hold
                                     -1.8 ps at the 2 SI pins of sign-off, both
                                     modes
check-bus-slew               pass    120.6 ps worst over 7,708 bus nets (R11:
                                     356.1 ps), with its bad case
check-ir-split               pass    top VDD 0.87%, VSS 0.95%; tile 0.32%, 0.29%
check-liberty-view           pass    the top's models against the routed top, with
                                     its bad case
check-tile-array             pass    16 placements, one master, one SPEF
check-flat-timing-case       pass    bad case of flat timing
check-tile-array-case        pass    bad case
check-liberty-view-case      pass    bad case
check-bus-slew-case          pass    bad case
check-ir-split-case          pass    bad case
check-tile-interface         fail    first run: input setup up to about 90 ps
                                     pessimistic and output hold up to 21.5 ps
                                     optimistic against flat timing, limits 50 and
                                     5 ps, 4,759 pins over at SS
check-tile-interface-case    pass    its bad view is caught
===========================  ======  ==============================================

Flat timing now reads the tiles' registers at the top's clock. At func
SS it passes with +2.1 ps of setup and +14.3 ps of hold (R11: -146.9 ps
of setup at the ports), at TT with +138.7 and +6.5 ps. At FF it reads
the same two hold misses as sign-off (-1.8 ps at
``gather_pix_data[291]/SI``).

5. Post-route repair
====================

The post-route repair stage (``make tulle_rdr-route_repair``) stood at
916,769 violations at 30% of its first iteration in R11. Its cause was
found on the routed tile: in a session of its own, after an incremental
global route with no edit at all, the router took guides for every net
and routed every net again from its first iteration (40% of that
iteration in 9 minutes at 2 threads, violations rising as it went). The
stage therefore costs a whole detailed route of the top, about 100
minutes, and stays out of the chain. The eco stage's Vt swaps remain the
only repair after routing.
