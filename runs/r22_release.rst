.. ==========================================================================
.. r22_release.rst
.. Run record: RTL repairs at reset and at a strip's end, both levels
.. ==========================================================================

========================================================================
R22: RTL repairs at reset and at a strip's end, both levels
========================================================================

Three RTL defects were repaired and the top was built again from
synthesis, in one build folder and one clone of the repository, with
``make -j5 signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr
RELEASE_LEVELS=rdr_tile`` (tile stages at 4 threads, top stages at 12).
The tile's RTL did not change. The run started from an empty build
folder on commit ``9298f60`` and was stopped and started again three
times, each time on a later commit pulled into the clone, as the
sections below describe. Make redid only the stages whose inputs had
changed.

1. RTL defects and their tests
==============================

* A kernel or grid word handed to its store waited in the store's
  pending register for a cycle without a read, up to 81 cycles while
  passes ran, and the unit reset cleared the register. The stores now
  write a pending word in the first cycle of a reset, whatever the read,
  and the parser holds ``msk_ready`` while a KERNEL or GRID header is
  queued or a data word waits for its store, so that no memory word waits
  in its queue behind a 1 on ``msk_ready``. The host's rule (interface,
  section 3.3): a packet whose last beat was transferred at edge T keeps
  its words unless E < T + 3 or ``msk_ready`` was 0 at every edge from
  T + 3 to E.
* The gather's response ready was registered a cycle ahead, and the
  cycle that loads a strip's last pixel beat did not block it, so a
  waiting error response was written between that beat and the CRC beat.
  It is now blocked in that cycle too.
* ``msk_ready`` was reset by the units' registered reset, so it was
  still 1 in the cycle after E and a header transferred at E + 1 into
  logic already in reset. It is now also cleared by the port's
  ``rst_n``.

The testbench run ``stream_edges`` holds five tests, each also callable
alone. The results are listed in the following table (Verilator,
PIXELS = 3, 4 and 5).

=====================  ==========================  ===========================
Test                   RTL before (``68b4b82``)    RTL of the run (``6d501bb``)
=====================  ==========================  ===========================
``memory_reset``       fails, old word rendered    passes
``grid_reset``         fails                       passes
``memory_reset_rule``  fails, old word rendered    passes
``crc_order``          fails, ERROR before CRC     passes
``reset_ready``        fails, transfer at E + 1    passes
=====================  ==========================  ===========================

The first repair (``9298f60``) still failed ``grid_reset``: a GRID data
beat queued behind its barrier header waited a settling cycle and a
hand-over cycle after the header was taken, with ``msk_ready`` already
1, and a reset at that edge lost the word. The second (``24198af``)
still lost the third word of three one-word kernel packets sent back to
back while passes ran (``memory_reset_rule``, render beat 0 after the
reset), because the second word's hand-over raised ``msk_ready`` for one
edge with the third packet queued. The third (``6d501bb``) holds
``msk_ready`` while any KERNEL or GRID header is queued. Each of the
first two starts was stopped when its hole was found (the top at
detailed routing and at placement), so the layout of this run is that of
``6d501bb``'s RTL.

The sign-off design group allows twelve bench runs, so the five tests
run as one. The render port at a reset was read from ``reset_ready``: a
render beat was taken at E in 3 of 6 phases and at E + 1 in 2, each the
correct next beat of the stream.

2. Tile
=======

The tile's layout repeats R21's (same slack, wire length and cell area).
Its first sign-off, with the release bars, failed ``record`` alone:
``power_mw`` 5.9951 against the recorded 5.657, the tolerance being 2%.
The workload reaches the tile through the top's RTL, and the testbench
draws the pass-through bus and ``rnd_ready`` from ``$urandom`` every
cycle, so a changed mask ready pattern changes every later random
number. The workload's output differs accordingly (pixels at 0: 467 on
the old RTL, 149 on ``6d501bb``). The tile was signed off again with
``--record`` on ``6d501bb``'s checkout: SIGNOFF PASS, 28 groups, power
7.1665 mW (``runs/r22/tile_signoff.txt``).

3. Top stages
=============

``runs/r22/stages.txt``. Global routing's repair left -30.0 ps of setup
at ``msk_ready`` (R21 -30.1 ps elsewhere): the register stands mid-die
beside the parser, and ``rst_n`` now reaches it from the west pin, every
cell already in SL, over 108 um of wire without a buffer behind a
BUFx12f (135 ps of slew at an OA211 input). Detailed routing ended with
0 violations after 7 iterations in 31 minutes (28.5 GB). The eco ended
at -3.7 ps of setup (``msk_ready``, passed over) and -3.0 ps of hold at
FF (six scan inputs of ``node_data``, passed over, since every cell of
those paths is already in R), by sign-off's port reference.

The eco route stage gained two sections (commits ``a49628b`` and
``899dd27``): a repeater halfway along a long wire of a failing setup
path, and a delay cell in front of a register input that still misses
hold at FF. Its first run inserted the repeater (``_50985_/C``,
129.2 ps at 109 um) and the finish stage read +4.2 ps of setup and
-4.2 ps of hold at FF. Sign-off, started on that layout, failed
``slack``: ``hold/func/FF: -0.004155 ns ... bus_out_data[439]$_DFF_P_/QN
to node_data[68]$_DFF_P_/SI; 6 of 17097 endpoints miss``. It was
stopped, and the stage ran again with the hold section: six HB1xp67 R
cells and the repeater, routed clean in 22 minutes (31.1 GB). The finish
stage then read +4.2 ps of setup and +2.1 ps of hold at FF. The routed
netlist holds 2,522 hold buffers (``runs/r22/hold_census.txt``; R21
2,534), besides the six cells of the eco route stage.

4. Sign-off and own checks
==========================

Top, with ``--record`` (``runs/r22/signoff_summary.txt``): SIGNOFF
PASS, 31 groups passed, setup +4.5 ps, hold +2.1 ps at FF, 180.27 mW,
drc on the deck's 354 windows in 48 minutes. The power rose from R19's
156.38 mW mostly because each tile counts with its own run's 7.17 mW
(section 2). The pending list's ``electrical`` row, R21's, passed and
was taken off; the views of both levels were copied into ``views/``
before the run (``COPY_VIEWS=1``) and the rebuilt check holds them, and
``runs/signoff.csv`` holds both levels' R22 figures.

Every own check passed but flat timing (``runs/r22/own_checks.txt``),
which reads -1.0 ps of setup at func SS at ``msk_ready$_SDFF_PP0_/D``,
one endpoint, and passes in every other mode and corner (hold +2.1 ps at
FF; inside the tiles setup +6.3 ps, hold +6.2 ps). Flat timing refers
port delays to the register nearest the mean arrival of every register,
the tiles' included, where sign-off takes the top's own registers. The
eco gives the stream inputs margin for that difference, but not
``rst_n``, which now drives this register. The report names the
endpoint only; the path's start was not read. The row stands in
``signoff/pending``.

5. Scan shift and hand-off SDC
==============================

Both ran on the run's build folder after the make command, from commits
``311dfbf`` and ``d86f3e2``, and entered the own checks' lanes later
(``d7e7a34``), so no lane has run them in a make of its own yet.

The scan shift simulation (``runs/r22/scan_shift.txt``) passed on the
tile's final netlist (7 chains, 2,560 flops, 37 s) and on the top's with
the routed tile netlist in all 16 tiles (129 chains, 47,056 flops, 796
shift cycles, 22 minutes in Icarus beside the top's sign-off), and the
short run with the tile stand-in passed in 70 s.

The hand-off SDC (``runs/r22/handoff_sdc.txt``) of both modes agreed
with the committed constraints at both levels: worst setup, worst hold
and every port's slack within 0.63 ps at SS and FF. Its bad case (one
input delay of the tile raised by 20 ps) failed on that port alone. The
written files are committed under ``views/`` with the build folder's
path in their headers shortened to ``build/``.

6. Left open
============

* Flat timing's -1.0 ps at the mask ready register (section 4).
* No make has run from an empty build folder on the final commit: the
  layout comes from a folder started on ``9298f60`` and continued on
  later commits, and the scan shift and SDC targets ran after it.
* Hold buffers: 2,522 against the target of hundreds.
* The post-route repair stays out of the chain.
* The tile's power figure follows the testbench's random data, which
  follow the mask ready pattern, so every change to the top's stream
  timing moves it.
