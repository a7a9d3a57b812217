.. ==========================================================================
.. flat_timing.rst
.. Flat timing check across the tile and the top
.. ==========================================================================

==============================
Tulle-RDR flat timing
==============================

1. Design
=========

Sign-off times the top ``tulle_rdr`` against the timing model of the
routed tile, so it sees neither the paths inside the 16 ``rdr_tile``
instances nor the clock that the top's tree delivers to each of them.
The flat timing check closes that gap. It times the routed top and all
16 routed tiles together in one OpenSTA session, through both netlists
and their extracted parasitics, with the top's constraints. Every tile
register is then clocked through the top's tree and the tile's own, and
every path across a tile pin is timed with the real driver and load on
both sides.

One session is run for each mode and corner, six in all, each with 4
threads. Every session judges setup and hold, so the slow corner is
held to hold and the fast corner to setup as well.

2. Inputs
=========

A session reads the files in the following table, in the order given.

==================  ======================================================  =========================================
Input               File                                                    Use
==================  ======================================================  =========================================
Cell libraries      kit NLDM, groups AO, INVBUF, OA, SIMPLE and SEQ         LVT, RVT and SLVT at the session's corner
SRAM libraries      ``fakeram7_64x256``, ``fakeram_256x64``,                Typical views, read at every corner
                    ``fakeregfile_128x64``
Top netlist         ``build/tulle_rdr/6_final.v``                           Linked as the design
Tile netlist        ``build/rdr_tile/6_final.v``                            Module of all 16 instances
Top parasitics      ``build/tulle_rdr/6_final.spef``                        Read once, at the top
Tile parasitics     ``build/rdr_tile/6_final.spef``                         Read 16 times, ``read_spef -path`` for each
                                                                            instance (``gen_tile[0].u_tile`` and so on)
Constraints         ``constraints/tulle_rdr.func.sdc`` or ``.shift.sdc``    The session's mode
==================  ======================================================  =========================================

The tile's own timing model and its SDC are not read, because the tile
is timed through its netlist under the top's clock and case analysis.
The SRAM views are typical only, and the SDC derates them by 10%, so a
figure on a path through a macro is an estimate.

The SDC reads three Tcl variables. ``clock_tree_built`` is set to 1, so
that clocks are propagated and the port delays refer to the register
nearest the mean clock arrival. ``free_scan_enable`` and
``ideal_input_drive`` are left unset, which gives the sign-off form of
each mode with ``scan_en`` held by case analysis and the ports driven by
``BUFx4_ASAP7_75t_R``. Note that the mean clock arrival here counts the
tiles' registers and the SRAM macros as well as the top's registers,
whereas sign-off, which sees the tiles and SRAMs as macros, leaves them
out.

The kit's clock gates (``ICGx*``) carry a condition of ENA or SE on the
falling arc from CLK to GCLK. When ``scan_en`` holds SE at 1, as in
shift mode, OpenSTA takes that condition as true and disables the
unconditional rising arc, so every register behind a gate would go
untimed. The session therefore reads a run-time copy of the SEQ
libraries, written into its report folder, with that condition removed.
Fill, decap and tap cells have no Liberty view and are linked as empty
boxes.

3. Running
==========

``make flat-timing`` runs all six sessions one after another through
``scripts/flat_timing.sh``, which starts ``sta`` on
``scripts/flat_timing.tcl`` for each of them. A session takes six to
eight minutes and about 5.6 GB, most of it in reading the 17 SPEF files
and in the SDC's search for the mean clock arrival, so the six take about
45 minutes. The outputs are listed in
the following table.

============================================  ==============================================
File                                          Contents
============================================  ==============================================
``build/flat_timing/summary.txt``             One row a session, as in section 5
``build/flat_timing/MODE_CORNER/sta.log``     The session's log, which the driver checks
``.../setup_paths.txt``, ``hold_paths.txt``   The 20 worst paths, clock expanded
``.../check_setup.txt``                       Unclocked and unconstrained endpoints
``.../unannotated.txt``                       Nets without parasitics, by level
``.../tile_parasitics.txt``                   Each tile instance's SPEF and the wire
                                              capacitance of its inner nets, which the tile
                                              array check reads
============================================  ==============================================

``scripts/flat_timing.sh --unrouted`` times the top from its clock tree
database (or its placement, before the tree is built) without the top's
parasitics, so that the check can be tried while the top is routed. Its
output goes to ``build/flat_timing/unrouted``, and it never passes.
With ``FLAT_LIST_ONLY=1`` each session stops once it has listed the tile
parasitics, ahead of the constraints, and gives no verdict. The bad case
of the tile array check runs so.

4. Rules
========

A session passes when every rule in the following table holds. The run
fails when any session fails.

=================  ============================================================================
Rule               Requirement
=================  ============================================================================
Files              Every netlist, SPEF, SDC and Liberty file exists and is not empty
Instances          The top holds exactly 16 instances of ``rdr_tile``
Constrained        ``check_setup`` finds no unclocked or unconstrained endpoint, no loop and
                   no missing port delay
Setup              WNS is at least 0 ps
Hold               WNS is at least 0 ps
Parasitics         No net of the top or of a tile instance is without parasitics
Log                Every line of the session's log is the script's own or a known warning
Session            ``sta`` ends within 30 minutes with a verdict
=================  ============================================================================

A net counts as without parasitics when its driver has loads and no
parasitic network, or a network that misses some of them. A net that
crosses a tile pin is read in two parts, the top's and the tile's, which
OpenSTA joins at the pin, so a missing top part shows as a missing load
of the tile's driver. The outputs of the clock tree's dummy loads and
unused input ports drive no load, so they are counted apart and not
judged. Nets are counted by the level of their driver.

The warnings that the log may hold are listed in the following table.
Any other line fails the session.

=================================================  ============================================
Warning                                            Reason
=================================================  ============================================
1212, timing group from output port                The kit's SIMPLE libraries put timing groups
                                                   on a few output pins, and the reader skips
                                                   them, as in every stage of the flow
198, module ``FILLER*``, ``DECAPx*`` or            Fill, decap and tap cells have no Liberty
``TAPCELL*`` not found                             view and no signal pin
=================================================  ============================================

5. Results
==========

Each session reports the figures in the following table, which is also
the column order of ``summary.txt``. Slack and TNS are in ps.

=================  ==========================================================================
Figure             Meaning
=================  ==========================================================================
Setup WNS, TNS     Worst and total negative setup slack over the whole design
Count              Endpoints with negative slack
Hold WNS, TNS      Worst and total negative hold slack over the whole design
Tile setup, hold   Worst slack at endpoints inside the tile instances, to compare with the
                   tile timed alone
Unannotated        Nets without parasitics, top and tiles together
=================  ==========================================================================

No routed top exists yet, so the check has not given a verdict. As a
stand-in, the six sessions were run on the top of run R06 after its
clock tree (24 um spine), with parasitics estimated from placement, and
the routed tile. The figures are listed in the following table (ps).

======  ======  =========  ========  ==========  =========  ===========
Mode    Corner  Setup WNS  Hold WNS  Tile setup  Tile hold  Unannotated
======  ======  =========  ========  ==========  =========  ===========
func    SS      -13.6      +15.5     -2.5        +15.5      0
func    TT      +51.9      +5.2      +226.4      +5.2       0
func    FF      +85.0      -4.0      +348.2      -4.0       0
shift   SS      +4552.1    +15.5     +4552.1     +15.5      0
shift   TT      +4698.8    +5.2      +4698.8     +5.2       0
shift   FF      +4804.4    -4.0      +4804.4     -4.0       0
======  ======  =========  ========  ==========  =========  ===========

The setup miss at SS is the top's own path to ``tile_rst_n[7]``. The hold
miss at FF (42 endpoints) runs from a spine register into a tile input
register, whose clock arrives about 95 ps later than the spine's. Inside
the tiles, flat timing reads 6.5 ps worse than the tile alone for setup at
SS and 6.6 ps worse for hold at FF, so the tile's hold margin of 2.6 ps
at FF was not enough. The tile is now repaired to 10 ps of hold and keeps
6.2 ps at FF after routing (run R08), and the check has not been run on
it since, because the top has not been routed on it.

The routed top of run R10 gives the figures in the following table
(ps), with every tile's extracted SPEF.

======  ======  =========  ========  ==========  =========  ===========
Mode    Corner  Setup WNS  Hold WNS  Tile setup  Tile hold  Unannotated
======  ======  =========  ========  ==========  =========  ===========
func    SS      -129.1     -10.9     -129.1      +17.4      0
func    TT      +64.8      -27.0     +64.8       +7.7       0
func    FF      +163.9     -40.6     +176.1      +0.3       0
shift   SS      +4421.2    -10.9     +4421.2     +17.4      0
shift   TT      +4573.0    -27.0     +4573.0     +7.7       0
shift   FF      +4690.3    -40.6     +4690.3     +0.3       0
======  ======  =========  ========  ==========  =========  ===========

The hold misses are the top's own and equal those of sign-off. Hold
inside the tiles reads 0.3 ps at FF, 5.9 ps below the tile alone, so
the tile's 10 ps margin held. The setup miss at SS ends inside tile 8
at ``pin_pixels[4]``. Its spine register is clocked behind a slow leaf
of the spine crossing, and an ``INVx3`` drives 67.5 fF of wire to the
tile's pin with a slew of 320 ps. The tile's Liberty view, timed at the
top by sign-off, does not show this miss.

The routed top of run R18 gives the figures in the following table (ps).

======  ======  =========  ========  ==========  =========  ===========
Mode    Corner  Setup WNS  Hold WNS  Tile setup  Tile hold  Unannotated
======  ======  =========  ========  ==========  =========  ===========
func    SS      +6.3       +10.1     +6.3        +19.1      0
func    TT      +163.7     +6.5      +239.9      +12.3      0
func    FF      +227.2     -5.0      +361.2      +6.2       0
shift   SS      +5012.1    +10.1     +5012.1     +19.1      0
shift   TT      +5255.9    +6.5      +5256.8     +12.3      0
shift   FF      +5378.2    -5.0      +5402.2     +6.2       0
======  ======  =========  ========  ==========  =========  ===========

The hold misses at FF (9 endpoints) are all on input paths, from
``rnd_ready`` and the mask inputs, where sign-off read +6.0 ps and
+7.4 ps. They come from the port reference, not from the tiles' views:
the register nearest the mean clock arrival of all the block's
registers (``tile_win_pixels[180]``, 368.8 ps early) clocks about 11 ps
before the one that sign-off takes from the top's own registers. In the
first start of run R19, whose hold repairs counted these inputs 22 ps
early, FF hold passed (+3.5 ps) and setup at SS missed by -2.5 ps at 6
mask inputs, where flat timing's register (inside tile 11) lay 5.9 ps
after sign-off's. Since R19 the flow gives these inputs margin on both
sides (Tulle-RDR implementation flow, section 2, and the R19 run record),
and the routed top of R19's third start gives the figures in the
following table (ps): the check passes.

======  ======  =========  ========  ==========  =========  ===========
Mode    Corner  Setup WNS  Hold WNS  Tile setup  Tile hold  Unannotated
======  ======  =========  ========  ==========  =========  ===========
func    SS      +5.2       +5.6      +6.3        +19.1      0
func    TT      +148.8     +7.4      +239.9      +12.3      0
func    FF      +216.0     +2.9      +361.2      +6.2       0
shift   SS      +5005.3    +5.6      +5018.4     +19.1      0
shift   TT      +5214.0    +7.4      +5250.7     +12.3      0
shift   FF      +5341.7    +2.9      +5389.0     +6.2       0
======  ======  =========  ========  ==========  =========  ===========

The worst setup at SS is a mask input (``u_parser.msk_data_pin[32]``),
and the worst hold at FF is the top's own and equals sign-off's.

6. Bad case
===========

``make check-flat-timing-case`` shows that the check fails on a fault in
one tile instance's parasitics. ``tests/cases/rdr_tile_heavy_net.tcl``
times the routed tile alone at SS in functional mode, takes the net that
the startpoint of its worst setup path drives, and writes a copy of the
tile's SPEF with every capacitance of that net raised tenfold. The
functional SS session is then run with ``gen_tile[5].u_tile`` reading
that copy and the other 15 instances reading the original. The case is
caught when the session fails on setup, the worst setup inside
``gen_tile[5].u_tile`` lies more than 10 ps below zero, and the
parasitics, instance and log rules still pass. Up to run R10 the case
asked that the worst endpoint of all tiles lie in that instance, which
failed once the routed top had a larger miss of its own in tile 8. On
that top the instance reads -0.2 ps without the fault and -27.0 ps with
it.

7. Tile views against flat timing
=================================

Sign-off times the top against the tile's Liberty view, which
``write_timing_model`` writes from the routed tile in one session a
corner. The view holds one scalar setup and one scalar hold value for
each input, taken at the input and clock slews of the writing session,
and it carries no derate. On run R10 the view was written at ideal slews,
and the top drove the tile inputs with slews of up to 2.7 ns (median
339 ps at SS), so the view read ``gen_tile[8].u_tile/win_pixels[4]``
167.4 ps better than flat timing (+38.3 ps against -129.1 ps).

``scripts/tile_interface.sh`` holds the view to flat timing at every pin
of the tiles, at SS and FF in functional mode. For each corner it runs one
``sta`` session on ``scripts/tile_interface.tcl`` with every tile as its
view, and one for each group of tiles with those tiles read as netlists
with their SPEF and the others as the view.
``scripts/tile_interface_compare.tcl`` then sets the two tables side by
side. A group holds whole leaves of the top's clock tree, four tiles each,
because a tile's clock pin loads the leaf that its neighbours share. The
default groups are tiles 0 to 3 with 8 to 11, and 4 to 7 with 12 to 15,
so every tile is judged and each group holds tiles of the bottom row,
which are mirrored about x (FS).

7.1 Pins and rules
------------------

Each pin is judged at leaf pins that only its own paths reach. The
following table lists them.

===========  ==========================  ==========================
Pin          View session                Flat session
===========  ==========================  ==========================
Input        The view's pin (endpoint)   The loads inside the tile
Output       The loads outside the tile  The loads outside the tile
``clk``      Slew at the view's pin      Not judged
===========  ==========================  ==========================

A corner passes when every rule in the following table holds.

=================  ============================================================================
Rule               Requirement
=================  ============================================================================
Optimism           The view reads no pin's setup or hold slack more than 5 ps above flat timing
Other check        Outputs: 40 ps in place of 5 ps in the check the corner's arcs are not for
Pessimism          The view reads no pin's slack more than 50 ps below flat timing
Input slew         No input above the view's ``max_transition``, where it states one
Clock slew         No tile clock pin above the view's clock ``max_transition``
Constrained        No pin constrained in one session and not in the other
Sessions           Every session ends with its table, and its log holds only known lines
=================  ============================================================================

The optimism limit covers the difference between a group read flat and
all 16 tiles read flat, which was 0.0 ps at ``win_pixels[4]`` of tile 8,
the one pin compared both ways (run R10, SS). The pessimism limit allows for the view's deliberate
pessimism at the slew limits, up to 30 ps for a data input at SS and
16 ps for the clock, with a few ps of wire. An input above the view's slew
limit is not compared, because the view holds only within its limit.

Both sessions read the SDC as sign-off does, except that a flat session
takes the port reference register that the view session chose. The flat
tiles' registers move the mean clock arrival (by 6 ps at SS and 17 ps at
FF, run R12), and with it every top port budget, which the tiles' scan
pins would show as an error of the view.

``write_timing_model`` sets the SDC's derates aside, while the top
derates only the view's delay arcs and never its checks. Up to run R14
the views therefore had two faults, which this check showed: each
input's setup and hold check lacked the 5% on the tile's own data path
and clock latency (15 to 22 ps at SS, 9 to 12 ps at FF, R12's tile), and
each clock to output arc was built from the late arrival alone, while
hold at the top is timed on the same arc and the early arrival inside
the tile lies 11 to 21 ps (SS) and 6 to 11 ps (FF) lower, because early
analysis takes the kit's pin capacitances at the low end of their range.
On R14 the outputs read up to 15.8 ps better on the view than flat, and
the check failed at 1,328 pin checks at SS and 489 at FF.

The views stage (``flow/common/final_views.tcl``) now measures, in the
session that writes each corner's view, how much each pin's slack or
arrival moves when the derates are set aside, with the same input and
clock slews as the view's checks and with the inputs counted from the
clock port (the SDC counts them from a register inside the tile, whose
arrival the derates move too). It adds that change to each input's
setup and hold check (``scripts/view_derate_offsets.py``). One Liberty
file a corner holds one clock to output arc a pin, which the top times
for setup and hold alike, so each corner's arc is written for the check
that binds there (``flow/rdr_tile/views.tcl``): at SS the late arrival
with the clock at its slew limit, divided by the top's late derate; at
TT and FF the early arrival with an ideal clock, divided by the early
derate. The other check of the outputs then reads the arc off by the
spread between those two arrivals, in the direction that hides a miss:
hold at SS and setup at FF. The check judges that one check against an
optimism limit of 40 ps (on R14's top with the new views: 34.8 ps at SS,
18.4 ps at FF), where those paths keep at least 21.7 ps of hold at SS
and 602 ps of setup at FF in flat timing, and flat timing judges them in
full. On R14's tile the offsets were, at SS, 0 to 21.5 ps on the setup
checks (101.9 ps at ``scan_en``, whose path is timed over ten cycles),
14.7 to 21.2 ps on the hold checks and +19.0 to +20.0 ps on the arcs; at
FF 0 to 65.1 ps, 8.3 to 11.8 ps and -10.6 to -5.8 ps. With those views
and the top of run R14 (built on the earlier views) the check passed at
both corners: no input or binding output check read optimistic, the
inputs read up to 41 ps (SS) and 23 ps (FF) pessimistic, most of it the
clock slew limit of the hold checks (85 ps at SS against 24 ps at the
tile clock pins), and the outputs' setup at SS up to 18 ps pessimistic.

Slack at an inner pin is OpenSTA's pin slack, which is read once for all
pins, where a path search takes about 0.5 s a pin. Both sessions read it
with clock reconvergence pessimism removal off. With it on, the required
time at a pin inside a tile comes from the tile's own paths, whose launch
shares the tile's clock tree with the capture, and it is applied to the
path from the spine as well. At ``tap_last`` of tile 0 the pin read
372.4 ps against 298.8 ps for the worst path through it (run R12, SS),
and the first run of the check read the inputs' setup up to 90 ps
pessimistic for this reason. The credit on a path across a tile pin lies
in the top's tree, where both sessions find the same (4.8 ps on that
path).

7.2 Running
-----------

``make check-tile-interface`` runs both corners on two threads. On run
R10, with the machine shared, a view session took 2 to 8 minutes in
0.9 GB and a flat session 11 to 17 minutes in 3.4 GB, so both corners
take about an hour.
A flat table does not depend on the view under test, so
``TILE_INTERFACE_FLAT_FROM`` can name an earlier run's folder whose
tables are taken while the netlists, the parasitics and the session
script are unchanged. The outputs are listed in the following table.

============================================  ==============================================
File                                          Contents
============================================  ==============================================
``build/tile_interface/summary_CORNER.txt``   One row per tile, side and check
``.../deltas_CORNER.tsv``                     View minus flat slack at every pin
``.../view_CORNER.tsv``, ``flat_*.tsv``       Slack and slew at every pin, each session
============================================  ==============================================

7.3 Results
-----------

The following table gives the largest view-minus-flat slack at the pins
of tiles 0 to 3 and 8 to 11 on the routed top of run R10, with the R10
view (ps).

======  ===========  ===========  ============  ===========
Corner  Input setup  Input hold   Output setup  Output hold
======  ===========  ===========  ============  ===========
SS      +167.4       +39.6        +35.5         -3.4
FF      +103.3       +20.2        +24.6         +0.1
======  ===========  ===========  ============  ===========

The check fails on the R10 view, as it must. A view written with setup
at a 100 ps input slew and hold at a 160 ps clock slew, with both limits
stated, also fails on that top, because 3,578 of
its 3,856 loaded tile inputs lie above 100 ps and two tile clock pins
above 160 ps (127 to 199 ps at SS). Within the limits that view read
input setup no better than flat timing at either corner. Input hold read
up to 12.3 ps better at SS (16.3 ps at tile 4, whose clock pin lies above
the limit), most of it the missing derate, and up to 3.6 ps at FF. The check has not been run
on a top that was built to the limits.

7.4 Bad case
------------

``make check-tile-interface-case`` writes a copy of the SS view with the
setup check of ``win_pixels[4]`` lowered by 50 ps
(``tests/cases/rdr_tile_view_setup_low.tcl``) and runs the SS corner on
tiles 0 to 3 and 8 to 11 with the flat tables of
``check-tile-interface``. The case is caught when the check fails and the
view-minus-flat slack at that pin rises by at least 45 ps in tile 8
(flipped) and tile 0 (upright). On run R10 it rose by 50.0 ps in both.
