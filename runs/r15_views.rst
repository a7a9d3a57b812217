.. ==========================================================================
.. r15_views.rst
.. Run record: tile views with derates and the binding clock edge, top
.. rebuilt on them
.. ==========================================================================

=====================================================================
R15: tile views with derates, top rebuilt on them
=====================================================================

The tile's views were written again from R14's routed tile (the same
layout, R08's) by the views stage of commit ``aebb59e``, and the top was
rebuilt on them from its floorplan, at the pinned thread count (12), in
the build folder of R14's first clone, whose stages up to the tile's
views and the top's synthesis the content stamps kept. The tile's
sign-off run with the release bars ran beside the top's placement. The
top's stages ran once each, with no stop, on the flow of commit
``aebb59e``.

1. Changes
==========

1.1 Tile views
--------------

``write_timing_model`` sets the SDC's derates aside, and the top derates
only a view's delay arcs, never its checks. Up to R14 each input's setup
and hold check therefore lacked the 5% on the tile's own data path and
clock latency, and each clock to output arc held the late arrival
alone, which the top also times for hold. On R14 the tile interface
check read the outputs up to 15.8 ps optimistic at SS and 8.8 ps at FF,
and failed at 1,328 and 489 pin checks.

The views stage now measures, in each corner's session, the change in
each pin's slack (inputs) or arrival (outputs) when the derates are set
aside, with the slews of the view's checks and with the inputs counted
from the clock port, and adds it to the checks and arcs of the view
(``scripts/view_derate_offsets.py``). Each corner's clock to output arc
is written for the check that binds at the top there: at SS the late
arrival with the clock at its 85 ps limit, divided by the top's late
derate; at TT and FF the early arrival with an ideal clock, divided by
the early derate (flat timing notes, section 7). The offsets on R14's
tile are given in the following table (ps, over the pins; the setup
maximum is ``scan_en``, timed over ten cycles).

======  =================  ==============  ==============
Corner  Setup checks       Hold checks     Output arcs
======  =================  ==============  ==============
SS      0 to 21.5 (101.9)  14.7 to 21.2    +19.0 to +20.0
TT      0 to 15.5 (78.8)   10.7 to 15.2    -14.3 to -7.9
FF      0 to 11.8 (65.1)   8.3 to 11.8     -10.6 to -5.8
======  =================  ==============  ==============

On R14's top, with the new views and that run's flat tables, the tile
interface check passed at SS and FF (``runs/r15/tile_interface_r14_top.txt``):
no input and no binding output check read optimistic, inputs read up to
31.5 ps pessimistic at SS and 21.4 ps at FF, most of it the hold
checks' clock slew limit (85 ps at SS, where the top delivers 24 ps),
and the outputs' other check read up to 33.1 ps optimistic (hold at SS)
and 14.6 ps (setup at FF), against the check's 40 ps limit for it, on
paths with at least 21.7 ps of hold at SS and 597 ps of setup at FF in
flat timing. The worst tile input hold at FF read +4.8 ps on the view
and +15.2 ps flat.

1.2 Tile capture hold margin
----------------------------

The top's hold repairs held the registers behind tile outputs to 20 ps
of hold uncertainty in R13 and R14, 6 ps of it for the views' clock to
output arcs at FF. With the early arcs in the views that part goes, and
the margin is 14 ps (8 ps of the specification and 6 ps for what routing
took from those paths in R13).

1.3 Own checks in lanes
-----------------------

``make own-checks`` runs the own checks in four lanes that make may run
side by side (``make -j``), each in order since a bad case reads its
check's tables, balanced on R14's times: the longest lane, flat timing
and its case, took about 51 minutes there. A lane list that leaves out
or repeats a check stops make.

2. Stages
=========

The top's stages are summarized in the following table (SS setup, SS
and FF hold, ps; estimated parasitics up to global routing, extracted
after). R14's figures are given for comparison.

=========================  ==========  ========  ========  ========  ===========  ======================
Stage                      Cells       Setup     Hold SS   Hold FF   Utilization  R14 (setup, SS, FF)
=========================  ==========  ========  ========  ========  ===========  ======================
Placement                  40,559      +42.3     --        --        62.2%        +52.1
Tree, before repair        --          -31.7     -81.3     -69.9     --           -18.5, -69.2, -54.0
Tree, after repair         44,330      +5.4      +9.3      +5.4      62.4%        +4.9, +9.2, +4.1
Global route               --          -61.1     +3.9      -33.8     --           -36.5, +1.6, -28.8
Repair on that route       46,969      -0.1      +19.0     +4.5      62.6%        +0.5, +19.4, -4.5
Detailed route, extracted  46,969      -6.2      +15.6     -1.4      62.6%        -13.6, -1.2, -12.0
Eco swaps, final           46,969      +14.8     +15.6     +2.0      62.6%        +8.5, +19.3, -5.5
=========================  ==========  ========  ========  ========  ===========  ======================

Placement read 10 ps less than R14's, since the tile inputs' setup
checks now carry the derate. Global routing ended with no overflow
(1,056,924 um of wire). The repair on global routing ended with no hold
miss at FF: the 16 tile reset registers behind ``rst_n``, which R14's
repair left at -4.5 ps with RSZ-0064, were repaired this time (no
RSZ-0064). The worst FF hold path after it runs from
``u_aligner.window[322]`` to ``tile_win_pixels[322]`` (+4.5 ps).

Detailed routing ended with no violation after 8 iterations (13,347,
1,742, 1,176, 44, 4, 1, 1, 0) in 85.4 minutes at 12 threads and a peak
of 27.9 GB, with 979,797 um of wire. The eco moved 25 cells to SL for
setup and 22 to R for hold, passed over no endpoint, and strengthened 30
drivers for slew. The flow's own timing after it reads no miss: +14.8 ps
of setup at SS and +2.0 ps of hold at FF.

The routed netlist holds 3,145 hold buffers (3,143 ``HB4xp67_R``; R14:
3,402), counted by ``scripts/hold_census.py``: bus stage 1 1,024, SRAM
inputs 836.7, the row buffer's staging registers 376.8, the mask stream
248, the gather's data inputs 244 and its scan inputs 85.8 (R14: 376.2),
and the rest 329.7. The lower tile capture margin took about 290 from
the gather's scan inputs.

3. Sign-off
===========

3.1 Tile
--------

The tile's sign-off run with the release bars on the new views
(``make signoff-rdr_tile RELEASE_LEVELS=rdr_tile``) ended in SIGNOFF
PASS: 29 checks passed, frozen, macros, antenna, levels and faults not
applicable. Its rebuilt check compares the committed views with the
build's, so the views of this run are the committed ones.

3.2 Top
-------

The top's hand-off views were committed (``make handoff-views``) before
its sign-off, and ``make -j5 signoff RECORD_LEVELS=tulle_rdr`` ran the
top's sign-off with ``--record`` beside the own checks in their four
lanes, in the build that holds the tile's run. A first start of it was
stopped after two minutes because the test makefile's default of four
jobs had overridden the sign-off's (section 5); the run recorded here
used eight.

The run ended in SIGNOFF FAIL on two groups:

- electrical: 97 pins over the slew limit at SS (worst ``_45651_/B``
  337.4 ps), 111 at TT and 162 at FF (worst ``_30296_/A1`` 376.8 ps),
  against 320 ps, in both modes. All lie on three nets of placement
  buffers that the eco had moved to SL: ``place15702`` (``BUFx10``, 73
  pins over), ``place15872`` (``BUFx24``, 114 sinks, 58 over) and
  ``place20921`` (``BUFx10``, 31 over). The sinks of ``net15872`` sit in
  a box of 19.5 by 13.5 um around the driver (33 um of half perimeter);
  its extracted net holds 25.6 fF and 10.8 kOhm in 343 resistor
  segments, so the slew at the far sinks comes from the wire's
  resistance, which a stronger driver cannot mend. The estimates at
  global routing had passed all three nets within the 20% slew margin
  (no slew miss on the repair's report), and R14's placement had split
  the same load differently (``net15872`` drove 62 sinks from a
  ``BUFx6f``). The flow's final report shows the same 162 pins at FF.
- clocks: the port skew limit at SS, one register of 1,503 over:
  ``u_parser.msk_data_pin[102]`` at 556.5 ps against a mean of 623.2 ps
  (66.7 ps early, limit 47.05 ps). The late register move after global
  routing had put it on the net that feeds its leaf buffer, the west
  tap's root net, which the estimates placed 12.8 ps before the mean of
  all registers (695.5 ps there). The estimates put the leaf registers
  later than the routed tree does, and a register near the root gets
  little of that error.

The other 29 groups passed: lock, rebuilt, size, design, placement,
structure, grid, equiv, crossings, parasitics, slack, corners, bench,
coverage, gatesim, power (156.4 mW at TT, as in R14), macros, lvs,
exceptions, constrained, sdc, ir, routing, rtl, mutants, drc (clean on
354 of the die's 1,770 windows; 140,565 markers in 16 rules that stock
blocks break too, not judged), levels, goals and faults. The run took
97 minutes at eight jobs beside the own checks, most of it drc.
``runs/signoff.csv`` holds its figures. The timing reports of
the run read the following (ps).

=====  =======  =======  =======  ======  ======  ======
Mode   Setup    Setup    Setup    Hold    Hold    Hold
       SS       TT       FF       SS      TT      FF
=====  =======  =======  =======  ======  ======  ======
func   +14.8    +146.8   +203.9   +15.6   +7.4    +2.0
shift  +4973.9  +5212.2  +5338.5  +15.6   +7.4    +2.0
=====  =======  =======  =======  ======  ======  ======

The worst setup path at SS runs from ``grid_load_data[8]`` to
``resp_data[30]``, the worst hold path at FF from
``u_aligner.window[322]`` to ``tile_win_pixels[322]``, a tile input, and
at TT from ``bus_mid_data[115]`` to ``u_row_buffer.staging[209]``.

4. Own checks
=============

The own checks ran in their four lanes under ``make -j5 signoff``, the
first run of that target in one build with both levels present. Their
results are given in the following table.

=============================================  ==============================================
Check                                          R15
=============================================  ==============================================
rdr_tile-final-check, tulle_rdr-final-check    pass
tulle_rdr-bus (two flop stages per bit)        pass
check-cases, check-lef-case,                   pass
tulle_rdr-check-cases
check-scan-shift, check-scan-paths,            pass
check-reset-x
check-mutant-proofs, check-mutant-proof-case   pass
check-tile-array, check-tile-array-case        pass
check-liberty-view, check-liberty-view-case    pass
check-bus-slew, check-bus-slew-case            pass
check-ir-split, check-ir-split-case            pass
flat-timing                                    pass at every corner in both modes: func SS
                                               setup +6.3 ps (inside a tile), hold +15.6 ps;
                                               FF hold +2.0 ps, the same path and figure as
                                               sign-off on the views; inside the tiles hold
                                               +6.2 ps at FF
check-own-cases, check-flat-timing-case        pass
check-tile-interface                           fails at SS on one pin alone: the flat input
                                               slew at ``gen_tile[10].u_tile/tap_coef[44]``
                                               is 103.4 ps, above the views' 100 ps limit
                                               (the eco held it to 90 ps on the view); no
                                               pin reads the view optimistic beyond the
                                               limits; FF passes
check-tile-interface-case                      pass
=============================================  ==============================================

The pictures of this run are the routed top
(``runs/images/tulle_rdr_routed.png``) and its clock tree over the
floorplan (``runs/images/clock_tree_r15.png``, made by ``make
tulle_rdr-clock-picture``). Excerpts of the reports are in ``runs/r15/``:
the sign-off run's failed groups (``signoff_top_failures.txt``), the
flat timing table (``flat_timing.txt``) and the tile interface check
(``tile_interface.txt``). In that check the view session reads the
inputs' hold at FF down to -0.3 ps at tile 12 (flat timing +10.2 ps),
because both of its sessions read pin slack with clock reconvergence
pessimism removal off (flat timing notes, section 7); sign-off, with it
on, reads the top's hold at FF at +2.0 ps.

5. Changes after the run, not yet run
=====================================

- The late register move takes leaf nets alone, nets that feed no clock
  buffer, and no longer the net that feeds the register's own leaf
  buffer (the port skew miss above). Run on R15's placement in a scratch
  folder, the tree stage moved the same register as in R15 and ended
  alike; the global routing stage after it (at 8 threads, so not R15's
  route) moved 15 registers, all between leaf nets, and
  ``u_parser.msk_data_pin[102]`` went to a leaf net about 24.6 ps after
  the mean on the estimates instead of the root net.
- The eco holds tile inputs to 80 ps on the view, since flat timing read
  the one pin 15% above its view-based figure.
- The test makefile's sign-off job count has a name of its own, so that
  ``make signoff`` runs at its own default of eight jobs.

A bound on fan-out in the repairs before routing was tried for the slew
miss on R15's global placement in a scratch folder, and not kept: at 32
sinks a net it split 249 nets and left +0.5 ps of setup after the
placement's repair, at 64 sinks 85 nets and +13.5 ps, against +42.3 ps
without. The three nets are left to a repair after routing.

6. What is still open
=====================

- The top's sign-off of R15 fails on the three slew nets and the one
  early port register above; R14's top, on the earlier tile views,
  passed. Both need a repair on the routed layout or a rebuild of the
  top. Both, and the tile interface check's one pin, have rows in
  ``signoff/pending``, added after the run; a run of the clocks and
  electrical groups alone (``--only``, no sign-off) then read both OPEN.
- The post-route repair stage (``make tulle_rdr-route_repair``) is not
  in the chain: its incremental detailed route re-routed every net on
  run R11.
- The tile interface check fails on one tile input's slew.
- Hold buffers: 3,145 against the target of hundreds.
- One ``make signoff`` from a clean checkout has not been run: R15 took
  the tile's stages from R14's build.
