.. ==========================================================================
.. handoff.rst
.. Hand-off views of the top and their checks
.. ==========================================================================

==============================
Tulle-RDR hand-off views
==============================

1. Design
=========

The top ``tulle_rdr`` is delivered to chip integration as a hard block,
which the chip places eight times side by side. Its views are written
from the routed database of the top, and the tile ``rdr_tile`` comes
with its own views, which the top was built on. The abstracts, timing
models and constraints of both levels are committed under ``views/``.
Netlists, layouts, DEF and parasitics are not committed, and make
rebuilds them into ``build/tulle_rdr/handoff/`` from the databases of the
finish stage.

The views are listed in the following table.

=======================  =======================  =====================================================
File                     Folder                   Contents
=======================  =======================  =====================================================
``tulle_rdr.lef``        ``views/tulle_rdr/``     Abstract of the top, written in the SS session
``tulle_rdr_SS.lib``     ``views/tulle_rdr/``     Timing model at SS (0.63 V, 100 C), one session each
``tulle_rdr_TT.lib``                              Timing model at TT
``tulle_rdr_FF.lib``                              Timing model at FF
``rdr_tile.lef``         ``views/rdr_tile/``      Abstract of the tile, as the top reads it
``rdr_tile_SS.lib`` ...  ``views/rdr_tile/``      Timing models of the tile at SS, TT and FF
``tulle_rdr.func.sdc``   ``views/tulle_rdr/``     Constraints of the top in functional mode (section 7)
``tulle_rdr.shift.sdc``  ``views/tulle_rdr/``     Constraints of the top in scan shift mode
``rdr_tile.func.sdc``    ``views/rdr_tile/``      Constraints of the tile in functional mode
``rdr_tile.shift.sdc``   ``views/rdr_tile/``      Constraints of the tile in scan shift mode
``tulle_rdr.v``          ``build/.../handoff/``   Netlist of the top, the tile as a cell
``rdr_tile.v``           ``build/.../handoff/``   Netlist of the tile
``tulle_rdr.gds``        ``build/.../handoff/``   Layout of the top with the tile merged in
``rdr_tile.gds``         ``build/.../handoff/``   Layout of the tile
``tulle_rdr.def``        ``build/.../handoff/``   Placed and routed top, fill included
``tulle_rdr.spef``       ``build/.../handoff/``   Parasitics of the top's own nets
``rdr_tile.spef``        ``build/.../handoff/``   Parasitics of one tile, for every instance
=======================  =======================  =====================================================

The kit has one set of extraction rules, so each level has one SPEF,
which serves SS, TT and FF alike. The GDS, DEF and SPEF are copies of
the finish stage's outputs, which sign-off judged. The fake SRAMs have no
layout and stay empty cells of their LEF size in the GDS.

The make targets are listed in the following table.

===========================  ==================================================================
Target                       Result
===========================  ==================================================================
``tulle_rdr-handoff``        Every view of the top in ``build/tulle_rdr/handoff/``, three
                             sessions of ``flow/tulle_rdr/handoff.tcl`` and the copies
``rdr_tile-handoff-sdc``     Constraints of the tile in ``build/rdr_tile/final_views/``, one
                             session of ``flow/common/handoff_sdc.tcl`` a mode
``tulle_rdr-handoff-sdc``    Constraints of the top in ``build/tulle_rdr/handoff/``
``handoff-views``            Copies the abstracts, timing models and constraints of both levels
                             into ``views/``, to be committed
``check-liberty-view``       The top's timing models against the routed top (section 5)
``check-tile-array``         Tile instances, orientation, grid and parasitics (section 6)
``check-handoff-sdc``        Slack on the written constraints against the committed ones, both
                             levels (section 7)
``check-liberty-view-case``  Bad cases of the three checks
``check-tile-array-case``
``check-handoff-sdc-case``
===========================  ==================================================================

Sign-off's ``rebuilt`` check compares each committed view with the one
in the build. LEF files must be equal, and Liberty figures must agree
within 1% or 0.5 ps, so a committed view that is older than its database
fails the run.

The top is built on the tile's committed views, not on those of the
tile's rebuild, so that both levels are rebuilt side by side. The
tile's ``rebuilt`` check then shows that the two agree, and the top's
GDS merge and flat timing read the rebuilt tile.

2. Abstract
===========

The outline is 588.06 x 294.03 um. The signal pins lie on the die edge,
0.288 um deep, on the layers in the following table.

===============================================  ======  ======
Ports                                            Edge    Layer
===============================================  ======  ======
``clk``, ``rst_n``, ``msk_*``, ``scan_*``        West    M4
``rnd_*``                                        East    M4
``bus_in_data``, ``bus_in_valid``                North   M7
``bus_out_data``, ``bus_out_valid``              South   M7
===============================================  ======  ======

The supply pins ``VDD`` and ``VSS`` are the straps of the top's mesh,
1.6 um wide on M8 (horizontal) and M9 (vertical), VDD and VSS alternating
at 5.4 um. VDD has 27 M8 and 54 M9 straps, VSS 27 and 55.

The top routes signals on M1 to M7 over its whole area, so the abstract
leaves the chip no signal track below M8. The obstructions are given in
the following table.

==================  ==========================================  ==========================================
Layers              Obstruction                                 Chip may
==================  ==========================================  ==========================================
M1 to M3, M5, M6    Whole outline                               Nothing
M4                  Whole outline, but a window at each edge    Run onto each pin along M4
                    pin, 24 nm wider than the pin on either
                    side, from the edge to the pin's inner end
M7                  As M4, 32 nm either side                    Run onto each pin along M7
M8, M9              None, the straps are pin shapes             Land on any strap, and route between
                                                                straps at the layer's wide-metal spacing
Implant layers      Whole outline                               Nothing
==================  ==========================================  ==========================================

Note that a chip wire on M8 over the block couples to the top's M7
wiring below it, which the top's SPEF does not contain. The bump plan
of the sign-off configuration lands every bump on the M9 straps.

3. Timing models
================

Each timing model is written by ``write_timing_model`` in a session
that has loaded one corner alone, because with several corners loaded
the fast model takes the slow clock-to-output delays. The session reads
the routed database, its SPEF and the tile's model at the same corner,
and the functional constraints with ``scan_en`` free (so that the scan
arcs are kept), the clock tree built and no driving cell. A driving cell
on ``clk`` would be counted into every arc. The model writer sets the
port delays, loads and derates aside. A timer derates a model's delay
arcs but not its setup and hold checks, so the hand-off stage
(``flow/tulle_rdr/handoff.tcl``, with ``flow/common/view_derates.tcl``,
as for the tile's views since run R15) measures, port by port, how much
each input's setup and hold slack and each output's arrival change when
the top's own derates (the specification's 5%, 10% on the memories) are
set aside, and writes that into the model: each check then carries the
derate on the top's own data path and clock latency, and each
clock-to-output arc is written as the derated arrival divided by the
chip's derate (1.05 late, 0.95 early), so that the chip's derate gives
it back. The top's models carry these offsets from run R18 on; up to
R17 their checks lacked them. The SRAM views are typical only,
so every arc through a memory is an estimate.

The arcs of each model are listed in the following table, with the
values of run R10.

=======================  ======  =================================================================
Arc                      Count   Meaning
=======================  ======  =================================================================
``setup_rising``         775     Scalar setup of every input but ``clk`` at the rising edge
``hold_rising``          775     Scalar hold of every input but ``clk``
``rising_edge``          743     Clock to output of every output, table over the output load
``min_clock_tree_path``  1       Earliest rising clock arrival inside: 321 ps (SS), 255 (TT), 219 (FF)
``max_clock_tree_path``  1       Latest rising clock arrival inside: 699 ps (SS), 557 (TT), 479 (FF)
=======================  ======  =================================================================

The chip must take three properties of the models into account:

- A model holds one clock-to-output arc an output: at SS the late
  arrival, where setup binds at the chip, and at TT and FF the early
  one, where hold binds. The other check at a receiver of the block's
  outputs reads the arc off by the spread between the two arrivals
  (section 5).
- The input constraints are scalar and were written with ideal inputs.
  Behind the plan's driver (``BUFx4_ASAP7_75t_R``) the routed top needs
  up to 10.7 ps more setup (``scan_in[128]``) and up to 8.9 ps less hold
  at SS than the model gives.
- The hold constraints are large (about 420 ps at SS) because the clock
  reaches the input registers through the top's own tree. The chip's
  clock tree must deliver ``clk`` early by the insertion delay above.

4. Tile array
=============

The 16 tiles stand in two rows of eight, in four groups of four, as the
top floorplan places them. The placement grid is given in the following
table. A column edge is the west edge of the core plus the west column,
or the east edge of the centre column, and slot k of a group stands one
channel and k tile pitches east of it.

===================  ==============================================================
Quantity             Value
===================  ==============================================================
Tile                 46.224 x 125.820 um
Channel              4.320 um
Tile pitch           50.544 um, within a group of four
West group           x = 16.200 + k x 50.544 um nominal, 16.224 + k x 50.544 placed
Centre group         x = 361.314 + k x 50.544 um nominal, 361.344 + k x 50.544 placed
South row            y = 1.080 um, tiles 8 to 15, mirrored about the x axis (MX)
North row            y = 167.130 um (1.080 + 125.820 + 40.230 spine), tiles 0 to 7, R0
===================  ==============================================================

The placer moves each tile east onto the 48 nm pitch of the M5 tracks
(from the die origin), so that the tile's M5 pins, which lie on its own
tracks, fall on the top's. Mirroring about the x axis keeps every x
coordinate, so the south row's pins stay on those tracks.

One tile netlist and one tile SPEF serve all 16 instances. Mirroring
leaves every wire length, width and spacing as it is, so the extraction
of the upright tile holds for the mirrored one. What a mirrored instance
does change is its neighbourhood, the top's M6 and M7 wires over it,
whose coupling to the tile's wiring no view contains.

5. Liberty check
================

``scripts/check_liberty_view.sh`` compares each model with the routed
top at SS and FF, one ``sta`` session a side. The top side links the
routed netlist with its SPEF and the tile's model, the model side links a
wrapper of the top's Liberty cell. Both sides get the same constraints:
the clock at its period and propagated, every port delay at 0 against
the clock edge at ``clk``, the plan's loads (4 fF, 10 fF on the bus
outputs), ideal inputs, no uncertainty, and the specification's
derates: the top's own on the routed top, and on the model side the
chip's 5%, which reaches only the model's delay arcs. Up to run R17 the
check ran without derates, as the models were written. The figures of
each port are compared in the following table.

====================  =====================================  =============================
Figure                Read from the slack at the port        Judged
====================  =====================================  =============================
Setup                 Period less the worst setup slack      Yes
Hold                  Negated worst hold slack               Yes
Clock to output max   Period less the worst setup slack      At SS (reported at TT and FF)
Clock to output min   Worst hold slack                       At TT and FF (reported at SS)
====================  =====================================  =============================

A port fails when a judged figure differs by more than 2 ps, or has a
path on one side only. The model comes from the same netlist, parasitics
and libraries, so the only expected difference is the interpolation of
its output load tables, which stays within 1 ps. The margin lies far
below the 25 ps that a driving cell on ``clk`` adds to every arc, and
below the difference between two corners. ``LIBERTY_DRIVE=plan`` gives
both sides the plan's driver instead, which measures the limits of the
scalar input constraints (section 3) and is not judged.

The results of runs R10 and R12 are given in the following table, in ps,
as the largest difference of the model from the routed top.

======  ===  =====  ======  ======  ==============  ==============  =======
Corner  Run  Ports  Setup   Hold    Clk to out max  Clk to out min  Verdict
======  ===  =====  ======  ======  ==============  ==============  =======
SS      R10  1518   0.0     -0.0    -0.9            +30.9           PASS
FF      R10  1518   0.0     -0.0    -0.9            +17.8           PASS
SS      R12  1518   0.0     -0.0    -0.8            +38.1           PASS
FF      R12  1518   0.0     -0.0    -0.8            +21.3           PASS
======  ===  =====  ======  ======  ==============  ==============  =======

The bad case raises the ``rnd_valid`` clock-to-output tables of the SS
model by 20 ps. The check fails on that port alone, 19.8 ps over the
routed top. A session takes 2 to 4 minutes and 0.8 GB on the top side.

6. Tile array check
===================

``scripts/check_tile_array.tcl`` reads the routed top and holds it to
the rules in the following table.

============  =================================================================================
Rule          Requirement
============  =================================================================================
Instances     Exactly ``gen_tile[0].u_tile`` to ``gen_tile[15].u_tile`` are instances of a block
              master whose name starts with ``rdr_tile``
Master        All 16 use the master ``rdr_tile``
Abstract      The master's outline and the position of each signal pin equal the routed tile's
              abstract
Orientation   Tiles 0 to 7 are R0, tiles 8 to 15 are MX
Grid          Each tile stands within one track pitch east of its slot (section 4), on the 48 nm
              track pitch and on the rows, and neighbours in a group stand one pitch apart
Parasitics    In every flat timing session, each instance read a file whose content is the tile's
              SPEF, and each carries the same wire capacitance summed over its inner nets
============  =================================================================================

The flat timing script lists, for each tile instance, the SPEF that it
read and that sum, in ``tile_parasitics.txt`` of each session. A net
that reaches a tile pin is left out of the sum, because OpenSTA joins it
to the top's part of the net outside. The check fails when no session's
list is found.

On runs R10 and R12 every rule passes. The 8 R0 and 8 MX instances read
the tile's SPEF and carry 29,319 inner nets of 16,449.7 fF each. On R10
the list came from one ``func`` SS session, stopped after it had written
the list. On R12 the check read the lists of the release run's flat
timing sessions (``func`` and ``shift`` at SS and TT), and its bad case
was caught.

The placement case turns tile 12 upright where it stands and moves tile 3
one site (54 nm) east. The check fails on orientation and grid alone.
The parasitics case runs flat timing at ``func`` SS with tile 12, which
stands mirrored, reading a copy of the tile's SPEF whose capacitances are
5% higher. The check fails on parasitics alone, at tile 12.

7. Constraints
==============

The committed constraints (``constraints/LEVEL.MODE.sdc``) source the
SDC helpers of the ``signoff`` installation and refer every port delay
to the clock arrival at a register, which each timing session picks near
the mean arrival at the registers. No other tool can read them as
written. The hand-off SDC of each level and mode holds the same
constraints with every value resolved, for timing of the routed netlist
with its SPEF.

``flow/common/handoff_sdc.tcl`` writes one mode in one openroad session
on the routed database and its SPEF, with SS and FF loaded. It reads the
committed SDC as sign-off's timing sessions do, with the clock tree
built, ``scan_en`` held by case analysis and the plan's driving cell on
every input (``free_scan_enable`` and ``ideal_input_drive`` unset). The
clock is then propagated, and OpenSTA's ``write_sdc`` writes the file in
ps and fF. Its header names the script, the committed SDC, the database
and the reference register.

The content of the written files is given in the following table.

================  ============================================  ============================================
Item              ``rdr_tile``                                  ``tulle_rdr``
================  ============================================  ============================================
Clock             ``clk``, 941 ps (``func``) or 10,000 ps       As the tile
                  (``shift``), propagated, uncertainty 28 ps
                  setup and 8 ps hold
Input delays      450 ps (``func``) or 4,000 ps (``shift``)     ``func``: ``msk_*`` 423 ps, ``rnd_ready``
                  max, 0 min, every input but ``clk``           376 ps, bus, reset and scan 470 ps.
                                                                ``shift``: 4,000 ps. 0 min
Output delays     As the inputs                                 ``func``: ``msk_ready`` 423 ps, ``rnd_*``
                                                                376 ps, bus and scan 470 ps. ``shift``:
                                                                4,000 ps. 0 min
Reference         One register clock pin for every port delay   As the tile
Derates           0.95 early and 1.05 late on cells and nets    As the tile, and 0.90 and 1.10 on the
                                                                SRAM and register file cells
Driving cell      ``BUFx4_ASAP7_75t_R`` on every input          As the tile
Loads             10 fF on every output                         4 fF, 10 fF on ``bus_out_*``
``func``          ``set_case_analysis 0`` on ``scan_en``        As the tile, and ``set_multicycle_path``
exceptions                                                      10 (setup) and 9 (hold) from ``scan_in*``
                                                                and to ``scan_out*``
``shift``         ``set_case_analysis 1`` on ``scan_en``        As the tile
exceptions
================  ============================================  ============================================

Sign-off times each corner in a session of its own, so its slow and fast
sessions can refer the port delays to two different registers. OpenSTA
keeps one reference pin a port for ``-min`` and ``-max`` alike and reads
it at every corner. The written SDC therefore names the register whose
early and late arrivals at SS and FF lie nearest to those of sign-off's
two registers. The header gives that distance, the three registers and
the mean arrival at SS and FF, which is the insertion delay that the
level above must match. The distance is 0.41 ps on the routed tile and
0.30 ps on the routed top (run R23). At both levels, the registers that the
script finds as sign-off's are those in the SDC that sign-off's own
sessions wrote.

The written SDC holds no clock latency, because the clock is
propagated. Settings that sign-off makes outside the SDC are not in it,
and a reader must make them as well: on-chip variation analysis,
recovery and removal checks, clock gating checks, and the kit's clock
gate Liberty without the enable condition on the falling arc of
``ICGx*`` cells. With that condition, ``scan_en`` at 1 disables the
rising arc in shift mode, and every register behind a gate loses its
clock. The reference register is chosen for SS and FF alone, so at TT
the file can differ from sign-off by more, which is not checked. The
flow's own form of the functional constraints (``scan_en`` free, ideal
inputs) is not written.

Sign-off's ``rebuilt`` check does not cover the SDC files. For that
reason ``handoff-views`` copies an SDC only when it is newer than its
level's ``6_final.odb``, and names any that it leaves out. The SDC files
are not its prerequisites, so that the sign-off run that commits the
views never waits on them. ``make LEVEL-handoff-sdc`` must run first.

``scripts/check_handoff_sdc.sh`` times each level in both modes at SS
and FF, in two sessions a mode and corner:

- The committed side runs in openroad on ``6_final.odb`` and
  ``6_final.spef``, with the committed SDC sourced from the project's
  root as in sign-off's timing sessions.
- The handoff side runs in ``sta`` with an empty home folder and a bare
  environment, on ``6_final.v`` and ``6_final.spef``, and reads the
  written SDC alone.

Both sides read the clock gate Liberty without the enable condition and
make the analysis settings above. The check compares the worst setup and
hold slack and the setup and hold slack at every port, and fails on a
difference over 1 ps. Port slacks are compared because a changed budget
or exception seldom moves a worst path. It also fails on a missing file,
on an SDC that names a path under ``/opt``, on any warning while the
written SDC is read (a constraint that matches nothing among them), when
sign-off's helpers are loaded in the handoff session, and on a session
that ends without its last line. The two corners of a mode run side by
side, one thread each.

The results on the routed tile (built from commit 9298f60) and the
routed top (commit 2ffebc6) are given in the following table, in ps.
Sign-off's own run on that tile read 3.33 ps of setup slack and 6.21 ps
of hold slack. The top's hold miss at FF belongs to that database and
reads the same on both sides. Its setup differences at SS come from the
distance of the reference register.

===========  =======  ======  ==================  ==================  ================
Level        Mode     Corner  Worst setup         Worst hold          Largest port
                              committed, written  committed, written  difference
===========  =======  ======  ==================  ==================  ================
rdr_tile     func     SS      3.33, 3.33          19.11, 19.11        0.10
rdr_tile     func     FF      325.87, 326.28      6.21, 6.21          0.42
rdr_tile     shift    SS      5685.29, 5685.30    19.11, 19.11        0.10
rdr_tile     shift    FF      5834.87, 5835.28    6.21, 6.21          0.42
tulle_rdr    func     SS      4.49, 3.96          17.71, 17.71        0.59
tulle_rdr    func     FF      146.30, 145.95      -4.16, -4.16        0.62
tulle_rdr    shift    SS      5017.95, 5018.48    17.71, 17.71        0.59
tulle_rdr    shift    FF      5370.82, 5371.17    -4.16, -4.16        0.62
===========  =======  ======  ==================  ==================  ================

The run times are given in the following table. The check runs two
sessions at a time, one thread each, and a session takes at most 1.2 GB.

===========  =====================  ==========  ==========
Level        SDC sessions           Check       Bad case
===========  =====================  ==========  ==========
rdr_tile     34 s and 37 s          1 min 51 s  32 s
tulle_rdr    55 s and 54 s          2 min 31 s  None
===========  =====================  ==========  ==========

The bad case raises the ``-max`` input delay of ``tap_valid`` in the
tile's functional SDC by 20 ps. The check fails on that port's setup
slack alone, 19.99 ps lower at SS and 19.59 ps at FF, while both worst
slacks stay equal.
