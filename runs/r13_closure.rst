.. ==========================================================================
.. r13_closure.rst
.. Run record: port skew, hold delay cells and tile input slew
.. ==========================================================================

=======================================================
R13: port skew, hold delay cells and tile input slew
=======================================================

The top was rebuilt from R12's placement, at 12 threads, in a clean
clone whose build folder held R12's checkpoints up to placement and
R12's routed tile. The inputs of synthesis, floorplan, grid and
placement were unchanged, so make took R12's checkpoints and ran the
tree, global routing, detailed routing, the eco and the finish. Every
idea was judged at the tree first. The eco and finish stages were run
four times on the same route while their slew and hold swaps were
fixed, and the figures below come from the last of them, on the flow of
commit ``06b818b``.

1. Changes
==========

1.1 Tap balance and the bus input tap
-------------------------------------

R12's sign-off read its port skew against the mean arrival of all 6,096
registers (618.4 ps at SS), and found every bus stage 1 register 53 ps
early (561.7 to 569.2 ps), so 513 of the 515 registers over the limit of
47.05 ps were bus stage 1 and its valid. The tap had been set 35 ps
early for input hold, and the balance had stopped after two rounds with
a target that the second round had moved, which left the bus input tap
a further 23 ps short. The balance now keeps the first round's target
and runs until a round adds nothing, and the bus input tap is set 15 ps
early. A first version that took a new target each round climbed with
its own overshoot, and the tiles ended at 704 ps instead of 657 ps; it
was stopped at the tree.

The tap means after the balance are given in the following table (SS,
placement parasitics, ps).

==============  ======  =====  ========
Tap             Offset  R12    R13
==============  ======  =====  ========
west            -30     628.6  628.6
spine_west      0       657.8  657.8
centre          0       647.7  647.7
north           0       662.4  662.4
south           0       671.4  645.9
spine_east      0       669.4  643.9
east            0       669.3  669.3
bus_in          -15     613.0  638.5
bus_out         0       665.4  665.4
16 tiles        0       --     645.8 - 659.5
==============  ======  =====  ========

The target was 657.3 ps, and the balance added 185 delay buffers (R12:
186).

1.2 Late registers on port paths
--------------------------------

The other two registers over the limit in R12 were the last flops of
scan chain 13 (``gather_pix_data[288]`` and ``[289]``), 61 and 73 ps
after the mean at SS on a leaf whose feeding buffer drives 40 fF of
branch wire. After the tree and again after global routing, every
register on a port path (1,502, found from the ports' fan-in and
fan-out with ``scan_en`` left out) that stands more than 25 ps after the
mean moves to the net that feeds its leaf buffer, if that brings it
nearer the mean. Three moved after the tree (``rnd_valid``,
``gather_pix_data[289]`` and ``[290]``, from +28.7, +41.1 and +30.7 ps to
-18.2, -20.5 and -17.2 ps) and three after global routing. After global
routing the two chain ends read +47.1 ps on their new net, and one more
level would have taken them to about -48 ps, so they stayed.

A variant that gives such a register a ``BUFx4`` of its own, fed from
the same net, was judged at the tree in a scratch build and put
``gather_pix_data[289]`` at +28.7 ps instead of -20.5 ps, because the
feeding net arrives later at the register than at the leaf buffer's
input. It was not adopted.

1.3 Hold delay cells
--------------------

R12's routed netlist held 6,976 ``BUFx2`` hold buffers. They were
counted by the pin that each chain ends at (``scripts/hold_census.py``):
2,262 at SRAM inputs, 1,997 at bus stage 1, 1,087 at the row buffer's
staging registers behind the SRAMs, 717 at the mask stream registers
and 316 at the gather's tile inputs. The placement's dont-use list bars
the kit's ``HB1xp67`` to ``HB4xp67`` delay cells with every other weak
cell, and hold repair now may use the R flavour of them. ``HB4xp67``
gives about 40 ps at FF for 1.4 times the area of ``BUFx2``.

Hanging the SRAM clock pins on the leaf nets instead of one level above
(so that the memories' outputs come later into the staging registers)
was judged at the tree and gave 3,420 hold buffers against 2,804, so it
was not adopted.

1.4 Tile input slew
-------------------

R12's routing took two tile inputs that the repair had left under 80 ps
to 125.0 and 102.6 ps at SS, against the views' 100 ps. The first hung
on a 22 fF net whose ``BUFx5`` driver stood 64 um away and also fed a
second buffer 64 um the other way, so the pin saw 37.5 ps of wire delay
and its slew grew from 66.7 ps at the driver. After global routing,
every tile input whose estimated slew exceeds 55 ps now gets a ``BUFx4``
of its own beside the pin. The estimates read 3,888 tile inputs with a
worst slew of 80.0 ps, and 1,433 of them got a buffer.

1.5 Eco swaps
-------------

R12's eco passed over its two SI hold misses because every cell on the
paths was already an R hold buffer. A hold path with no cell left to
slow now slows its launching register to R, where the register keeps
20 ps of setup room; on R12's route this removed both misses. A new
pass moves the driver of every pin over 250 ps of slew at SS to SL,
registers included, unless the driver is a hold buffer or a path through
it would fall below zero hold slack at FF. The limit stands well under
the library's 320 ps, because sign-off read 320.3 ps at a scan flop's
output that the eco's own extraction had left under 270 ps.

2. Stages
=========

The stages are summarized in the following table (SS setup, SS and FF
hold, ps; estimated parasitics up to global routing, extracted after).

=========================  ==========  ========  ========  ========  ===========
Stage                      Cells       Setup     Hold SS   Hold FF   Utilization
=========================  ==========  ========  ========  ========  ===========
Placement (R12's)          40,506      +52.1     --        --        62.1%
Tree, before repair        --          -18.5     -69.2     -54.0     --
Tree, after repair         44,100      +4.9      +8.1      +4.1      62.4%
Global route               --          -42.7     +18.6     -62.3     --
Repair on that route       46,718      -1.0      +15.8     +3.6      62.6%
Detailed route, extracted  46,718      -15.7     +13.1     -2.3      62.6%
Eco swaps, final           46,718      +13.4     +13.1     -2.2      62.6%
=========================  ==========  ========  ========  ========  ===========

The routed netlist holds 2,925 hold buffers, all ``HB4xp67_R`` (R12:
6,976 ``BUFx2``), which delay bus stage 1 (1,024, two a bit), SRAM
inputs (836), the staging registers (379), the mask stream (248) and
the gather's tile inputs (81). The target of hundreds is still missed.
The bus and mask inputs need about 40 to 80 ps at FF each, because their
hold check runs from the reference register's early clock to the
capturing register's late one, with 5% of about 420 ps of latency on
each side.

Global routing ended with no overflow (1,055,852 um of wire). Detailed
routing ended with no violation after 8 iterations (12,763, 2,104,
1,230, 55, 8, 7, 7, 0) in 81.6 minutes at 12 threads and a peak of
29.0 GB. The eco moved 22 cells to SL for setup, 16 to R for hold and
passed over 16 hold endpoints, all gather registers behind tile outputs,
whose paths hold only R hold buffers and start in a tile.

3. Sign-off
===========

The top's run of every group but drc, with ``--record`` on R13's views
and pending rows, ended in SIGNOFF PARTIAL: 28 groups passed, slack and
clocks were open with every failure on the pending list, and drc was
left out. The drc group was run on its own beside the other jobs at 3 cores, read
52 of the 354 windows in 53 minutes, and was stopped so that the own
checks could finish before the records were written, so R13's DRC is
not judged. The tile was not run again, since its
layout and views are R12's. The groups are compared with R12 in the
following table.

====================  ===========================================  ===========================================
Group                 R12                                          R13
====================  ===========================================  ===========================================
Setup                 met, worst +2.6 ps at SS (``rnd_ready``)     met, worst +5.9 ps at SS (``rnd_ready``)
Hold                  FF -1.8 ps (2 SI pins), TT and SS met        FF -2.2 ps (8 gather inputs behind tile
                                                                   outputs), TT and SS met
Slew                  none over 320 ps; 2 tile inputs over 100 ps  met: worst 300.1 ps at FF, tile inputs at
                      at SS (worst 125.0 ps)                       most 95.6 ps at SS
Port skew             73.1 ps at SS (515 of 1,502 registers),      35.7 ps at SS, 31.7 ps TT, 37.2 ps FF,
                      67.0 ps TT, 63.0 ps FF                       passes
Clock slew at TT      passes                                       134.6 ps at 2 of 6,096 pins
Static IR drop        VDD 1.94%, VSS 1.61%, passes                 VDD 1.94% (13.6 mV), VSS 1.61%, passes
Power at TT           156.8 mW                                     156.4 mW
LVS                   passes (metal trace)                         passes (metal trace)
Bench, mutants,       pass                                         pass
coverage, gatesim
Rebuilt views         pass on R12's views                          pass on R13's views
DRC                   clean on 354 windows                         not judged (52 of 354 windows read)
====================  ===========================================  ===========================================

Port skew is judged on each port register's arrival without derate
against the mean of all registers (sign-off's sink arrivals: at
``gather_pix_data[289]`` in R12, 691.5 ps between the early 645.7 and
late 737.2 ps of the derated path), so R12's record, which read it with
the derate, was wrong on that point. The worst port register is now
``bus_mid_data[380]`` at 592.1 ps against a mean of 627.9 ps at SS.

The hold misses are eight of the gather's pixel registers behind tile
outputs (worst ``gen_tile[3].u_tile/pix_data[4]`` to
``gather_pix_data[112]``, -2.2 ps), whose paths hold one or two
``HB4xp67`` R hold buffers. The repair after global routing left +3.6 ps
at FF, routing took about 6 ps of it, and the eco has no cell on these
paths to slow, since the path starts inside a tile. With 40 ps a cell
the hold repair's steps are coarse, which leaves less spare slack than
``BUFx2`` did. The clock slew misses are the two chain
ends that the port register step moved onto the spine_west branch net
``clknet_2_0__leaf``, whose far end sees 134.6 ps at TT.

4. Own checks
=============

The own checks were run on R13's routed top, its views and R12's tile
with ``make`` in the build that held R13. The following table gives
their results. Four of them were still running when the machine that
held the build was shut down, and their results were lost with it.

=============================================  ==============================================
Check                                          R13
=============================================  ==============================================
rdr_tile-final-check, tulle_rdr-final-check    pass
tulle_rdr-bus (two flop stages per bit)        pass
check-cases, check-lef-case,                   pass
tulle_rdr-check-cases, check-own-cases
check-scan-shift, check-scan-paths             pass
check-reset-x                                  pass
check-mutant-proofs, check-mutant-proof-case   pass
check-tile-array, check-tile-array-case        pass
check-flat-timing-case                         pass
flat-timing                                    fails: FF hold -8.2 ps at 31 endpoints in both
                                               modes (gather behind tile outputs); SS and TT
                                               pass (func SS setup +4.0 ps, hold +10.3 ps)
check-tile-interface and its bad-input case    not run to the end (machine shut down)
check-liberty-view and its bad-input case      not run to the end (machine shut down)
check-ir-split and its bad-input case          not run to the end (machine shut down)
check-bus-slew and its bad-input case          not run to the end (machine shut down)
=============================================  ==============================================

5. What is still open
=====================

- The tile views' clock to output arcs at FF come from the tile's late
  clock arrival, so sign-off at the top reads the gather's hold behind
  tile outputs about 6 ps better than flat timing. Views with early
  arcs for hold need the tile's views to be written again and the top
  rebuilt on them.
- The two chain-end clock pins on the spine_west branch net need a
  branch of their own that meets both the clock slew and the port skew
  limits.
- DRC of R13 was not judged; the next sign-off run includes drc alone
  on the machine.
- R13's build is lost with its machine; its figures stand in this
  record, its views in ``views/tulle_rdr`` and its picture in
  ``runs/images``, and one ``make signoff`` from committed files
  rebuilds both levels.
