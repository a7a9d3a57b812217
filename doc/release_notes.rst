.. ==========================================================================
.. release_notes.rst
.. Release notes of Tulle-RDR
.. ==========================================================================

=========================
Tulle-RDR release notes
=========================

1. Release 1.0
==============

Release 1.0 is built from commit ``26f616e`` (flow and sources, RTL of
``f58fde9``) and marked by the ``VERSION`` file. The commits after
``26f616e`` up to ``2a9d2db`` change documents, run records, the
committed views, the sign-off record and pending rows, the make rules of
the sign-off runs and own checks, the own checks' chain trace, a comment
of the post-route repair stage (not in the chain) and the testbench's
stall run. None of them is an input of a stage that the release run
built, so ``make signoff`` on the marked commit builds the same layout.
Later commits change the top's flow and views (section 6). The release run
(run R12) rebuilt both levels from an empty build folder with ``make
signoff``. The design is not signed off: the tile passes the release
bars, and the top has open items, which are listed in section 4 and in
``signoff/pending``.

2. Contents
===========

The release contains the items in the following table.

======================================  ====================================================
Item                                    Where
======================================  ====================================================
RTL of both levels                      ``rtl/``, frozen at ``f58fde9``
Testbench and reference model           ``tb/``, ``model/``
Constraints, two modes a level          ``constraints/``
Flow (Yosys and OpenROAD, make)         ``flow/``, ``Makefile``, ``mk/``
Sign-off configuration and open items   ``signoff/``
Tile views (LEF, Liberty SS, TT, FF)    ``views/rdr_tile/``
Top views (LEF, Liberty, netlists)      ``views/tulle_rdr/``
GDS, DEF and SPEF                       ``make tulle_rdr-handoff`` (not committed)
Specification and notes                 ``doc/``
Run records                             ``runs/``
======================================  ====================================================

3. Sign-off verdicts
====================

The verdicts of the release run are given in the following table.

==========  ==========================================  ==================================================
Level       Run                                         Verdict
==========  ==========================================  ==================================================
rdr_tile    ``signoff run --release``                   SIGNOFF PASS, 29 checks
tulle_rdr   ``signoff run --record``, every group       SIGNOFF FAIL against R11's pending rows: drc
                                                        passes, slack, clocks, electrical and the
                                                        rebuilt views (R11's) fail
tulle_rdr   ``--record``, every group but drc, on       SIGNOFF PARTIAL: 27 groups passed; slack, clocks
            R12's views and pending rows                and electrical open, every failure pending
==========  ==========================================  ==================================================

The own checks passed except flat timing (FF hold -1.8 ps at two SI
pins, as in sign-off) and the tile interface check (first run, view
against flat timing outside its limits). Two more failed in the release
run on a scan chain trace that is fixed since, and pass with it on the
same layout (run record R12, section 4). The main figures of the top
are +2.6 ps of setup at SS, -1.8 ps of hold at FF, 1.94% of static IR
drop, 156.8 mW on the workload at TT, 49,338 placed cells and 0 routing
violations; they are in ``runs/signoff.csv`` and in the README.

4. Open items
=============

The open items of the top, each with its figure and cause in
``signoff/pending`` and the README, are the port skew (73.1 ps against
47.05 ps at SS), hold at two SI pins (-1.8 ps at FF), slew at two tile
inputs (125.0 ps against the tile views' 100 ps), flat timing
at FF (the same two hold misses) and the tile interface check. The
block is not signed off.

5. Rebuilding
=============

``make signoff RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`` in a
clean checkout rebuilds both levels to GDS and the hand-off views, runs
the sign-off command at both levels and the own checks. It took
about five hours on this machine (15 cores, 48 GB). The sign-off command
takes ``--release`` and ``--record`` in runs of their own, so a level is
named in at most one of the two lists. ``make test`` runs the checks of
CI.

6. After the release
====================

Run R13 rebuilt the top after the release on a changed flow (tree
balance, bus input tap, late port registers, hold delay cells, tile
input buffers, eco swaps), and the top's committed views are now R13's.
The version stays 1.0, because the top is still not signed off. Its
open items and figures are in the README and in the run record of R13.

Run R14 then rebuilt both levels from an empty build folder with ``make
signoff`` on a further changed flow (late port registers move to a
nearby clock net of the same gate instead of up the tree, and the hold
repairs hold the registers behind tile outputs to 20 ps of hold
uncertainty). The tile came out equal to its committed views and passed
sign-off with the release bars again. The top's committed views are now
R14's, and ``runs/signoff.csv`` holds R14's figures; its open items are
in the README and in the run record of R14.

Run R15 wrote the tile's views again with the derates in their checks
and each corner's clock to output arcs at the edge that binds there, and
rebuilt the top on them from its floorplan. The tile passed sign-off
with the release bars on the new views. The top's sign-off failed on
slew at three placement buffer nets and on port skew at one register,
and every other group passed. The committed views of both levels are
R15's, and ``runs/signoff.csv`` holds R15's figures; its open items are
in the README and in the run record of R15.

Run R16 rebuilt both levels from an empty build folder with the fan-out
split before detailed routing. The tile came out equal to its committed
views and passed sign-off with the release bars. R15's slew and port
skew misses are met; the top's sign-off failed on hold at one pin
(-3.1 ps at FF, a scan input's first register) and on clock slew at one
pin (67.7 ps at TT), and flat timing on the scan and reset inputs' hold.
The top's committed views are R16's, and ``runs/signoff.csv`` holds
R16's figures; its open items are in the README and in the run record
of R16.

Run R17 rebuilt both levels from an empty build folder with one make
command, ``make -j5 signoff COPY_VIEWS=1 RECORD_LEVELS=tulle_rdr
RELEASE_LEVELS=rdr_tile``. Both levels ended in SIGNOFF PASS, the tile
with the release bars and the top with ``--record``, and every own
check passed; the pending list was emptied.

Run R18 rebuilt both levels from an empty build folder on another
machine, the top on a changed flow (each SRAM's clock driver fed from
its region's tap net, larger hold uncertainties for the registers
behind tile outputs and behind the scan and reset inputs in the flow's
repairs) and with the top's timing models carrying its derates in
their checks. Its results are in the README and in the run record of
R18.

Run R19 rebuilt both levels from an empty build folder, and the top
again from its global-route stage, on a flow that gives the mask inputs
and ``rnd_ready`` hold margin for flat timing's port reference and
speeds their paths in the eco where setup needs it, and that repairs
slew and capacitance again after the timing repairs of its global-route
stage. Both levels ended in SIGNOFF PASS, the tile with the release bars
and the top with ``--record``, every own check passed, flat timing
included, and the pending list was emptied. The top's committed timing
models and ``runs/signoff.csv`` are R19's. Its results and what stays
open are in the README and in the run record of R19. The version stays
1.0: no run has been made with ``--release`` at the top.

Run R20 put the post-route repair in the chain and took it out again
after it stopped inside the tool twice, and made the top's floorplan
independent of the order of instance handles. Run R21 rebuilt both
levels from an empty build folder in one make command: the tile ended
in SIGNOFF PASS with the release bars, and the top in SIGNOFF FAIL on
slew at the loads of one net whose wire sets the slew (pending list).
The eco route stage added after it mends that slew in a run of sign-off's
electrical group alone; no full sign-off has run on it. The committed
top timing models and ``runs/signoff.csv`` stay R19's, and the version
stays 1.0.

Run R22 carries three RTL repairs: memory words of completed KERNEL and
GRID packets are written through a reset, by a rule that the host can
apply at the ports (interface, section 3.3), no response lands between
a strip's last PIXELS beat and its CRC beat, and ``msk_ready`` falls at
the first edge that samples ``rst_n`` low. The interface's reset section
and the integration notes' reset table changed with them. The scan shift
simulation runs on the final netlists of both levels, and the hand-off
holds SDC of both modes for both levels. Both levels ended in SIGNOFF
PASS, the tile with ``--record`` and the top with ``--record``, and
flat timing misses 1.0 ps of setup at one endpoint (pending list). The committed views
and ``runs/signoff.csv`` are R22's, and the version stays 1.0.

Run R23 puts every register that ``rst_n`` reaches, the mask ready
register and its six gates among them, in the west column beside the
pin, and gives the registers that take ``rst_n`` straight from the pin a
delay cell in the eco route stage. One ``make signoff`` built both levels
from an empty build folder on commit ``f9e2516``: the tile ended in
SIGNOFF PASS with the release bars, the top in SIGNOFF PASS with
``--record``, and every own check passed, flat timing included. The
committed views and ``runs/signoff.csv`` are R23's, and the version
stays 1.0.
