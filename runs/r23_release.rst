.. ==========================================================================
.. r23_release.rst
.. Run record: rst_n's registers in the west column, both levels from an
.. empty build folder
.. ==========================================================================

========================================================================
R23: the registers of rst_n in the west column, both levels rebuilt
========================================================================

Run R22's flat timing missed 1.0 ps of setup at func SS at the mask
ready register, which takes ``rst_n`` from the pin through six gates
and stood mid-die beside the parser. This run fixes every register that
``rst_n`` reaches, with the gates between, in the west column beside the
pin. It was made twice with ``make -j5 signoff COPY_VIEWS=1
RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile`` (tile stages at 4
threads, top stages at 12), each time in a fresh clone of the
repository with an empty build folder: a first start on commit
``72eac77``, and the run of record on commit ``f9e2516``, which adds
the eco route stage's delay cells for the hold that the first start
missed in flat timing. Nothing ran in the second clone's build folder
but that one make command.

1. The registers of rst_n
=========================

``pre_global.tcl`` now follows the cone of ``rst_n`` through every gate
up to the registers, the tiles excluded, and fixes the registers and the
gates in the west column, packed from the west edge on the rows nearest
the pin. It expects 16 tile reset registers and 3 others and fails
otherwise. The log of the run reads: "16 of the tiles and 3 others
(gather_rst_n$_DFF_P_, msk_ready$_SDFF_PP0_, u_aligner.rst_n$_DFF_P_)
and 6 gates between them and rst_n (_50984_, _50985_, _50986_, _50987_,
_50988_, _50989_) fixed in the west column, at most 0.303 um from the
rst_n pin's row".

A trial on R22's floorplan (global placement, placement and clock tree
from R22's ``3_pdn.odb``, same RTL and netlist) read at the clock tree
stage, with placement parasitics at SS: the path from ``rst_n`` to the
mask ready register +80.0 ps (R22 at the same stage: -18.1 ps), and the
worst register path into it +61.2 ps, from
``u_sequencer.passes_started[0]`` over the parser's logic and about
300 um of buffered wire.

2. First start (commit 72eac77)
===============================

The tile ended in SIGNOFF PASS with the release bars (29 groups). The
top's global routing repair left -16.6 ps at ``msk_data_pin[60]`` (R22:
-30.0 ps at ``bus_mid_data[7]``, then -25.5 ps at the mask ready
register), and no longer names the mask ready register. Detailed
routing ended with 0 violations after 4 optimization iterations in
32.4 minutes (peak 28.3 GB). The eco read +7.1 ps of setup and +2.6 ps
of hold at FF by sign-off's port reference (-1.6 ps in its own session),
and the eco route stage inserted one slew buffer and routed clean. The
top's sign-off with ``--record`` passed: 31 groups, setup +7.3 ps, hold
+2.6 ps at FF, 180.34 mW.

Every own check passed but flat timing. Its setup passed at every corner
(func SS +6.3 ps; R22 -1.0 ps), so the mask ready register met. Its hold
at FF missed by 6.6 ps in both modes at 17 endpoints: the 16 tile reset
registers and the units' reset register, which take ``rst_n`` straight
from the pin. Flat timing refers the port delays to the register nearest
the mean of all registers, the tiles' included, which at FF is a tile
register at 364.9 ps. The registers in the west column take the clock at
about 444 ps, and the path from the pin through its hold buffers takes
83 ps. The global routing stage's hold repair, which gives ``rst_n``
40 ps of hold uncertainty, left -30.0 ps at ``tile_rst_n[13]`` in its
own terms without inserting a buffer (RSZ-0064); why it inserted none
was not traced.

The eco route stage (commit ``f9e2516``) now puts an ``HB2xp67`` R
(about 19 ps at FF) in front of each register input on a path from
``rst_n`` whose hold at FF lies under 14 ps in its session, when setup
at SS has 60 ps to spare. A trial of the stage on the first start's
routed layout inserted 17 such cells and the slew buffer; its detailed
route went from 109 violations to 67 after the first optimization
iteration and to 3 after the fourth, and was stopped there to leave
memory to the run of record. It was not taken through the finish stage
or flat timing.

3. Run of record (commit f9e2516)
=================================

The stages up to placement and the clock tree repeated the first
start's reports exactly; global routing did not (46,910 cells after its
repair against 46,938), so the layouts differ from there on, and the
trial of section 2 was no exact preview. ``runs/r23/stages.txt`` holds
the excerpts.

* Tile: SIGNOFF PASS with the release bars, 29 groups, power 7.1665 mW
  as recorded in R22 (``runs/r23/tile_signoff.txt``).
* Top, global routing: the setup repair began at -46.1 ps at the mask
  ready register and ended at +0.05 ps; the hold repair left -29.9 ps
  at ``tile_rst_n[13]`` in its own terms, again without a buffer
  (RSZ-0064); the stage ended at -28.5 ps of setup at
  ``msk_data_pin[60]``, an input path that the eco mends, and +2.0 ps
  of hold at FF.
* Detailed routing: 0 violations after 4 optimization iterations,
  38.4 minutes, peak 28.6 GB.
* Eco: +13.4 ps of setup and +3.1 ps of hold at FF by sign-off's port
  reference (+10.6 ps and -2.2 ps in its session).
* Eco route stage: 17 ``HB2xp67`` R cells, in front of the 16 tile reset
  registers and the units' reset register, whose hold at FF read -2.2
  to +1.9 ps in the session and whose setup at SS had 140.4 to 144.1 ps
  to spare; no slew buffer and no repeater. The reroute ended with 0
  violations after 3 iterations (70 after the first), 23.9 minutes,
  peak 31.1 GB.
* Finish stage: +10.4 ps of setup at SS, +4.0 ps of hold at FF in its
  session.
* Hold buffers: 2,542 (``runs/r23/hold_census.txt``; R22 2,522), and
  the 17 cells of the eco route stage.

Top sign-off with ``--record`` (``runs/r23/signoff_summary.txt``):
SIGNOFF
PASS, 31 groups passed, setup +13.9 ps at func SS (``rnd_ready`` to
``rnd_data[70]``), hold +4.0 ps at func FF (``u_row_buffer.staging[744]``
to ``staging[732]``), 180.35 mW, drc on the deck's 354 windows in 48
minutes. ``runs/signoff.csv`` holds the top's R23 figures; the tile's
did not change.

Every own check passed (``runs/r23/own_checks.txt``). Flat timing
(``runs/r23/flat_timing.txt``) met setup and hold in both modes at SS,
TT and FF: setup +6.3 ps at func SS, inside a tile, and hold +4.0 ps at
FF, between two registers of the row buffer. It is the check that failed
on R22's layout (-1.0 ps of setup at the mask ready register) and on the
first start's (-6.6 ps of hold at the registers of ``rst_n``). The scan
shift simulation passed on the final netlists of both levels
(``runs/r23/scan_shift.txt``), and the hand-off SDC of both levels
agreed with the committed constraints within 0.42 ps at every port and
0.41 ps in worst setup and hold, at SS and FF in both modes; its bad
case was caught (``runs/r23/handoff_sdc.txt``). The committed views are
R23's: the top's timing models and the hand-off SDC of the top changed,
the tile's views did not. The hand-off SDC files were copied from the
build folder after the make command, because the command copies the
views before the own checks write them; the build folder's path in
their headers is shortened to ``build/``.

After the make command, the layout picture and the hold census read the
run's build folder, and the picture was drawn from its final database
in a folder of its own.

4. Left open
============

* Hold buffers: 2,542 against the target of hundreds.
* The post-route repair stays out of the chain.
* The global routing stage's hold repair inserts no buffer on the paths
  from ``rst_n`` into the west column, although it reads them 30 ps
  short with the 40 ps of hold uncertainty that the flow gives that
  port; the eco route stage's cells now carry that hold. The cause was
  not traced.
* Global routing does not repeat exactly between two runs of the same
  inputs at the same thread count (section 3), so a rebuild of this
  commit need not give this layout.
