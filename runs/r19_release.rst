.. ==========================================================================
.. r19_release.rst
.. Run record: stream inputs held for flat timing's port reference
.. ==========================================================================

=====================================================================
R19: stream inputs held for flat timing's port reference
=====================================================================

Both levels were rebuilt from an empty build folder with the make
command ``make -j5 signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr
RELEASE_LEVELS=rdr_tile`` (tile stages at 4 threads, top stages at 12),
and the top twice more from its global-route stage, in three starts:

1. On commit ``fc3fcff`` (stream inputs' minimum delay 22 ps early in
   the hold repairs), from an empty build folder: the tile through its
   sign-off (SIGNOFF PASS with the release bars, views equal, byte for
   byte, to the committed ones) and the top through its sign-off, which
   failed the electrical group (section 3), while flat timing failed on
   setup at SS (section 2). The top's sign-off was stopped in its drc
   group. Excerpts: ``runs/r19/first_start.txt``.
2. On commit ``cd7f82d`` (a second slew, capacitance and wire length
   repair after the timing repairs of the global-route stage): the top
   from its global-route stage, in a copy of the first start's build
   folder (its placement and tree stage kept). The stage's setup fell to
   -48.6 ps (section 3), and the start was stopped at the start of
   detailed routing. Excerpts: ``runs/r19/second_start.txt``.
3. On commit ``fca1d8c`` (the second repair without wire length, and
   since ``63d93d7`` the eco's stream section): in the same build folder,
   ``make tulle_rdr-final`` from the top's global-route stage through its
   finish, ``make signoff-rdr_tile RELEASE_LEVELS=rdr_tile
   SIGNOFF_JOBS=3`` (SIGNOFF PASS with the release bars), and then the
   make command above, which wrote the hand-off views, copied them into
   ``views/`` and ran the top's sign-off and the own checks.

The final layout was therefore not built by one make command from an
empty folder on its own commit: its stages before global routing are
the first start's, which ran from an empty folder on ``fc3fcff``, and
none of their inputs changed up to ``fca1d8c``. The first start's
placement and tree stage before repair equal R18's, figure for figure,
at the fixed thread count.

1. Changes since R18
====================

- Stream inputs in the hold repairs (``flow/tulle_rdr/sram_hold.tcl``,
  ``port_stream_hold_ports``, ``port_stream_hold_advance_ps`` 22): the
  repairs before routing count the minimum delay of the mask inputs and
  ``rnd_ready`` 22 ps before the port reference, so that only the paths
  from these ports take more delay (section 2).
- Stream inputs in the eco (``flow/tulle_rdr/eco.tcl``,
  ``eco_stream_setup_offset_ps`` 10, ``eco_stream_hold_offset_ps`` 12):
  after the other swaps, the paths from these ports are sped up one cell
  and one flavour at a time until their setup holds against a reference
  10 ps later than sign-off's, and a move is kept only while their hold,
  read through the moved cell, holds against one 12 ps earlier.
- A second slew and capacitance repair after the timing repairs of the
  global-route stage, without a wire length limit
  (``flow/tulle_rdr/global_route.tcl``, section 3).

2. Flat timing and the port reference
=====================================

The SDC counts every port budget from the clock pin of the register
nearest the mean clock arrival of the registers, with a minimum delay
of 0. Sign-off sees the tiles as macros and takes the mean of the top's
own registers; flat timing reads both netlists and takes the mean of
every register of the block, the 16 tiles' (about 2,560 each) included. The
two reference registers differ, and so does each input's hold and
setup:

- R18: flat timing read -5.0 ps of hold at FF from ``rnd_ready`` to
  ``u_out_fifo.read_room`` (9 endpoints on ``rnd_ready`` and the mask
  inputs), where sign-off read +6.0 ps. Flat timing's register,
  ``tile_win_pixels[180]`` on the north tap, arrived early at 368.8 ps,
  about 11 ps before sign-off's.
- R19, first start: flat timing read -2.5 ps of setup at SS from
  ``msk_data[126]`` to ``u_parser.msk_data_pin[126]`` (6 endpoints, all
  mask inputs), where sign-off read +3.4 ps. Flat timing's register at
  SS was inside tile 11 (``u_coef_eval.line_top[21]``, late arrival
  666.6 ps), 5.9 ps after sign-off's (``u_row_buffer.staging[653]``,
  660.7 ps). At FF flat timing's register (``rnd_data[40]``) lay later
  than sign-off's, and hold passed.

Which register is nearest the mean changes from one layout to the next,
and each register's early and late arrival carry the 5% derate on its
own clock path (about 400 ps at FF, 650 ps at SS) with no clock
reconvergence credit against the capturing register. A design that
passes both readings needs margin on both sides of the stream inputs'
paths. In R18's flat timing at FF, the capturing register
``u_parser.incoming_opcode[2]`` (west tap) was clocked at 449.1 ps,
late, against the reference's 368.8 ps, early: the 5% derate on each
clock path accounts for about 40 ps of the 80.3 ps between them.

A hold uncertainty of 20 ps at the capturing registers, as the scan and
reset inputs have, was tried first on R18's placement (tree stage only):
443 registers capture these inputs and every path into them took the
margin, 1,129 hold buffers at the tree stage against 389. Counting the
inputs' minimum delay 22 ps early moves only the paths from the ports:
913 at the tree stage. The mask inputs then carry three ``HB4xp67`` R
cells each (about 330 ps at SS for 120 ps at FF), and their setup at SS
became the limit; the eco's stream section takes one of the three to L
where setup needs it (32 paths in the first start's trial).

3. Slew after the global-route stage's repairs
==============================================

The first start's sign-off read 344.2 ps of slew at SS (limit 320) at 22
pins of ``net15668``, a net of 54 sinks that the fan-out split keeps
whole for setup: the setup repair of the global-route stage removed a
buffer behind it and joined its sinks, 75 in all. The stage's own report
listed six more pins over their limits, three of them tile inputs over
the views' 100 ps, and flat timing read 100.3 ps at
``gen_tile[10].u_tile/node_data[23]`` (``check-tile-interface`` failed
there). The stage now repairs slew and capacitance again after its
timing repairs. With the wire length limit as well (second start) it
buffered 253 long wires and 34 slew misses, and setup fell from -24.9 to
-48.6 ps on the reset path from ``u_aligner.rst_n`` into the spine; without
it (third start) it put 40 buffers on the 34 nets, setup stayed at
-24.9 ps and the stage's report lists no pin over its limit.

4. Stages of the third start
============================

``runs/r19/third_start.txt``. Global routing's repair ended at -24.9,
+15.2, +6.1 ps (SS setup, SS and FF hold, this session's reference), as
in the first start; its second slew and capacitance repair put 40
buffers on 34 nets and left no pin over its limit. Detailed routing
ended with no violation after 6 iterations (30.1 minutes at 12 threads,
28.4 GB), at -30.5 ps of setup. The eco moved 47 cells to SL for setup,
1 to R for hold and 28 slew drivers as before, and its stream section
took the mask inputs' setup by its own reference from -6.5 to +3.1 ps
with 32 ``HB4xp67`` moved from R to L, their hold by its own reference
staying at 39 ps or more. By sign-off's port reference it ended at
+10.2 ps of setup and +2.9 ps of hold at FF. The routed netlist holds
3,006 hold buffers (``runs/r19/hold_census.txt``).

5. Sign-off
===========

Tile, with the release bars: SIGNOFF PASS, 29 passed, frozen, macros,
antenna, levels and faults not applicable, in the first start and again
in the third start's build folder; its views equal the committed ones.
Top, third start, with ``--record`` (``runs/r19/signoff_summary.txt``):
SIGNOFF PASS, 31 groups passed, frozen, antenna and record not
applicable: setup +10.2 ps, hold +2.9 ps, power 156.38 mW, cell area
6,455.7 um2, wire length 979,873 um, drc passed (39 minutes). The make
command ended without error, every verdict and own check passing. ``runs/signoff.csv`` holds the run's figures. The
top's committed timing models are this run's (its LEF is unchanged);
``check-liberty-view`` passes (largest judged difference 0.8 ps at SS,
0.7 ps at FF, as in R18).

6. Own checks
=============

``runs/r19/own_checks.txt``: every own check passes, each with its bad
case. Flat timing passes at every corner in both modes (func SS setup
+5.2 ps at ``u_parser.msk_data_pin[32]``, FF hold +2.9 ps, hold inside
the tiles +6.2 ps at FF); its row left the pending list, which is
empty. ``make integration-figures`` was run after the sign-off, and the
integration notes' port and clock tables carry its figures: the mean
top register arrival is 660.0 ps at SS, 20.0 ps below R18's on the same
tree, because the trunk from the clock pin to the hub read 16 ps less
at SS (220.2 against 236.5 ps at the hub's output in sign-off's setup
paths); the trunk is routed anew in each run.

7. Read and not acted on
========================

- The hold buffers rose from 2,710 to 3,006. The mask inputs took 69
  more for flat timing's margin; the paths into tile inputs took 307
  against R18's 11, and the gather's data inputs 209 against 302. A
  reading of the netlist puts 306 of the 307 behind the spine's
  registers ``tile_node_data`` (194), ``tile_tap_coef`` (69) and five
  smaller groups, into the tiles' ``node_data`` and ``tap_coef`` pins.
  The latest tile clock pin arrives 11.6 ps later at FF than in R18
  (330.2 against 318.6 ps, integration figures), which would take hold
  from those paths; that this is the cause was not traced. The tree
  stage's hold repair inserted 913 buffers against R18's 389 on the same
  placement.
- Each mask bit carries three ``HB4xp67`` (about 330 ps at SS for
  120 ps at FF), and after the eco their hold by the eco's own reference
  stands at 39 ps or more: the hold repairs before routing gave them
  more than the 22 ps advance asks for, because one ``HB4xp67`` step is
  about 40 ps at FF. Finer delay cells for these paths were not tried.
- The reference register nearest the mean changes from one layout to
  the next (sign-off's at FF was ``u_row_buffer.staging[600]`` here,
  ``node_data[79]`` in R18), so the offsets of the eco's stream section
  (10 and 12 ps) rest on two runs' readings. Balancing the tiles'
  registers to the top's mean arrival would bring flat timing's
  reference and sign-off's together; this was not tried.
- The post-route repair stage (``runs/r19/route_repair_trial.txt``): in
  R18 it crashed in its detailed route after extracting the layout in
  the same session. A trial on this run's routed top, reading the eco's
  extraction of the same layout from its file instead, took setup from
  -30.5 to +0.1 ps in its session by 50 resized cells (49 threshold
  voltage swaps), left hold at -12.3 ps on a mask input with the stream
  inputs counted 22 ps early (RSZ-0064, 7 hold buffers), added 80 cells
  in all by its own count (the 73 besides the hold buffers were not
  identified), and routed the 257 changed nets clean in four iterations
  (19.3 minutes, 32.9 GB at 12 threads). Its slew repair ran on wire
  load models (EST-0027). Two trials before it
  stopped at the incremental global route with GRT-0116 (congestion),
  so the stage now takes the global-route stage's layer adjustments and
  allows the congestion, which the detailed route cleared. The stage
  extracts in a session of its own since (``route_extract.tcl``). Its
  count of removed wires read 0 for the 257 nets, which was not
  examined, and its output was not taken through the eco and sign-off,
  so the stage stays out of the chain.
- The flow's repairs still never read the shift constraints.
