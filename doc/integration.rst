.. ==========================================================================
.. integration.rst
.. Chip integration notes of the Tulle-RDR top
.. ==========================================================================

==============================
Tulle-RDR integration notes
==============================

1. Design
=========

Tulle-RDR is delivered as one hard block, ``tulle_rdr``, which renders the
reference image of one strip of the sensor swath. The image computer
carries eight of them. Each engine takes a 128-bit mask stream on its
west edge and returns pixels, responses and a CRC-32 strip signature on a
96-bit render stream on its east edge. A 512-bit pass-through bus from
the sensor ingest block enters on the north edge and leaves on the south
edge two cycles later. One clock ``clk`` runs the whole block, and one
supply pair (VDD, VSS) feeds it from bumps above its M9 straps.

The block contains 16 placements of the hardened tile ``rdr_tile`` and
eight SRAM macros. Packets, registers and the arithmetic are specified
in the Tulle-RDR interface document, and the structure in the Tulle-RDR
specification. This document gives what the chip team needs to place,
clock, feed and drive the block.

Every figure below names the run that gave it. The port and clock
figures of sections 2 and 3.1 come from run R19, whose views are
committed and whose top sign-off ends in SIGNOFF PASS, and the others
from the release run R12 unless a row names another run. The
floorplan, pins, grid and chains of every run since R12 are R12's. The
tile's layout is that of run R08, which R12 and every full run since
rebuilt to the same views. Section 9 lists what stays open. Figures that rest on the typical-only SRAM models
are estimates.

2. Ports
========

2.1 Interfaces
--------------

The ports are grouped by interface in the following table. All signal
pins lie on the die boundary, 0.288 um deep.

===================  ==========================================  ======  =====  ======  =====
Interface            Ports                                       Dir     Width  Edge    Layer
===================  ==========================================  ======  =====  ======  =====
Clock                ``clk``                                     in      1      west    M4
Reset                ``rst_n``                                   in      1      west    M4
Mask stream          ``msk_data``, ``msk_first``, ``msk_valid``  in      130    west    M4
Mask stream          ``msk_ready``                               out     1      west    M4
Render stream        ``rnd_data``, ``rnd_kind``, ``rnd_last``,   out     100    east    M4
                     ``rnd_valid``
Render stream        ``rnd_ready``                               in      1      east    M4
Pass-through bus     ``bus_in_data``, ``bus_in_valid``           in      513    north   M7
Pass-through bus     ``bus_out_data``, ``bus_out_valid``         out     513    south   M7
Scan                 ``scan_en``, ``scan_in``                    in      130    west    M4
Scan                 ``scan_out``                                out     129    west    M4
Supply               ``VDD``, ``VSS``                            inout   2      area    M9
===================  ==========================================  ======  =====  ======  =====

Every output comes straight from a register. Every input is registered
next to its pin, except ``rnd_ready``, which enables the render output
registers directly, and the scan ports, which reach only the scan
multiplexers and clock gate test enables (section 5). ``rst_n`` reaches
19 registers, all in the west column beside its pin: the units' and the
gather's reset registers, the 16 tile reset registers and the
``msk_ready`` register, which it reaches through six gates that stand
beside that register.

2.2 Pin order
-------------

The side pins stand at a 0.192 um step (every fourth M4 track) and the
bus pins at a 0.192 um step (every third M7 track). Side pins are
0.024 um wide and bus pins 0.032 um. The pin groups of run R12, the same
as R10's, are given in the following table, west edge from north to south.

========  ===========================================  =====================  ====================================================
Edge      Pins                                         Span (um)              Order
========  ===========================================  =====================  ====================================================
west      ``scan_in``, ``scan_out`` 17 to 72           y 240.684 to 219.372   ``scan_in[17]``, ``scan_out[17]``, ``scan_in[18]``
                                                                              and so on southward (tiles 0 to 7)
west      ``scan_in``, ``scan_out`` 0 to 8             y 163.020 to 159.756   Pairs as above, chain 0 northmost
west      ``msk_data[127:64]``                         y 159.564 to 147.468   Bit 127 northmost
west      ``msk_ready``, ``msk_valid``, ``msk_first``  y 147.276 to 146.316   In that order southward
          ``clk``, ``rst_n``, ``scan_en``
west      ``msk_data[63:0]``                           y 146.124 to 134.028   Bit 63 northmost, bit 0 southmost
west      ``scan_in``, ``scan_out`` 9 to 16            y 133.836 to 130.956   Pairs as above, chain 9 northmost
west      ``scan_in``, ``scan_out`` 73 to 128          y 74.604 to 53.292     Pairs as above, chain 73 northmost (tiles 8 to 15)
east      ``rnd_ready``, ``rnd_valid``, ``rnd_last``,  y 156.588 to 155.820   In that order southward, ``rnd_kind[1]`` first
          ``rnd_kind[1:0]``
east      ``rnd_data[95:0]``                           y 155.628 to 137.388   Bit 95 northmost, bit 0 southmost
north     ``bus_in_data[511:0]``, ``bus_in_valid``     x 238.544 to 336.848   Bit 0 westmost, rising eastward, valid after bit 511
south     ``bus_out_data[511:0]``, ``bus_out_valid``   x 238.544 to 336.848   Same order and same x as the north edge
========  ===========================================  =====================  ====================================================

Both bus spans lie inside the middle third of their edge (196.02 to
392.04 um), in the ingest block's bit order. ``make tulle_rdr-bus`` checks
the two stages, the order and the middle third on the placed top, and it
passed on run R12.

2.3 Budgets, drivers and loads
------------------------------

Port budgets count from the mean clock arrival at the block's registers
(section 3.1), and each interface's figure applies to all its ports,
the ready signals included. Every minimum delay is 0. Every input,
``clk`` included, is assumed to be driven by ``BUFx4_ASAP7_75t_R``.
Outputs carry 4 fF, and ``bus_out`` pins carry 10 fF because the
comparator is distant. The budgets and the worst slack of run R19 at
each interface are given in the following table (sign-off, functional
mode, setup at SS and hold at FF).

=================  ==========  ==========  ==========  ==========  =========  ===========  ==========
Ports              Input max   Output max  Input max   Output max  Load (fF)  Setup (ps),  Hold (ps),
                   func (ns)   func (ns)   shift (ns)  shift (ns)             SS, R19      FF, R19
=================  ==========  ==========  ==========  ==========  =========  ===========  ==========
``msk_*`` in       0.423       --          4.0         --          --         +13.1        +19.1
``msk_ready``      --          0.423       --          4.0         4          +89.7        +182.2
``rnd_ready``      0.376       --          4.0         --          --         +31.0        +21.9
``rnd_*`` out      --          0.376       --          4.0         4          +349.6       +47.7
``bus_in_*``       0.470       --          4.0         --          --         +52.4        +37.3
``bus_out_*``      --          0.470       --          4.0         10         +254.8       +46.9
``rst_n``          0.470       --          4.0         --          --         +23.7        +34.2
``scan_in``        0.470       --          4.0         --          --         +4,998.7     +49.2
``scan_out``       --          0.470       --          4.0         4          +4,985.5     +61.8
=================  ==========  ==========  ==========  ==========  =========  ===========  ==========

The scan rows give setup in shift mode, because functional mode gives the
scan ports ten cycles (section 5). ``scan_en`` is held by case analysis
in both modes and has no timed path. The figures come from sign-off's
timing facts by ``make integration-figures``. The mask inputs keep the
least setup margin (13.1 ps at SS) and the least hold margin (19.1 ps
at FF). Since run R19 the flow's hold repairs count the mask inputs
and ``rnd_ready`` 22 ps before its own port reference, so that they
also pass flat timing, whose port reference lay 11 ps before sign-off's
at FF in run R18 (Tulle-RDR flat timing, section 5). Most mask bits
then carry three ``HB4xp67`` delay cells, on 32 bits one of them in the
faster L flavour where setup needed it, and R18's +93.0 ps of setup at
SS fell to +13.1 ps.
The bus inputs keep less setup margin than in R12 (129.9 to 52.4 ps),
because their hold delay is made of ``HB4xp67`` delay cells since run
R13, which are slow at SS.

The pin loads that the chip's drivers see are given in the following
table (run R10, extracted, TT).

==================  ==============  ==============================================
Input               Load (fF)       Note
==================  ==============  ==============================================
``clk``             13.5            94 um of wire to the first clock buffer
``rnd_ready``       5.6             One buffer ahead of the output register enables
``rst_n``           2.2             One buffer
``msk_*``           0.8 to 2.1      One buffer each
``bus_in_*``        0.7 to 2.6      One buffer each
``scan_en``         1.1             One buffer
``scan_in``         0.6 to 32.9     The tile chains run to their tiles on top wire
==================  ==============  ==============================================

3. Clock and modes
==================

3.1 Clock
---------

The clock enters at ``clk`` on the west edge (M4, y = 146.700 um). In
functional mode its period is 0.941 ns (1.0625 GHz). Both modes assume
28 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation
on cells and wires, and the SRAM cells carry 10% because their views are
typical only. With the assumed ``BUFx4_ASAP7_75t_R`` driver the slew at
the pin is 64.6 ps at SS (run R10).

The block's tree gives the 16 tile clock pins a trunk of their own,
balanced so that the tile's registers are clocked with the top's: each
tile counts at its pin plus its internal insertion delay, which the
tile's Liberty view gives as its minimum and maximum clock tree path.
Each SRAM clock pin has its own driver, fed from the tap net of its
region since run R18 (one level above the nearest register leaves
before). The arrivals after the ``clk`` pin are given in the following table
in ps, without derate.

=========================================  =====================  =====================  =====================  ===========
Clock pins                                 SS                     TT                     FF                     Run
=========================================  =====================  =====================  =====================  ===========
Top registers, mean                        660.0                  507.2                  417.7                  R19
Top registers, earliest to latest          598.2 to 723.7         459.2 to 550.1         377.4 to 452.9         R19
Top registers, spread                      125.4                  90.9                   75.5                   R19
Tile clock pins                            430.1 to 476.9         320.4 to 381.9         256.2 to 330.2         R19
Tile internal insertion (Liberty)          174.3 to 204.5         130.6 to 153.3         105.5 to 126.7         R08
Tile registers (pin plus internal)         604.4 to 681.4         451.0 to 535.2         361.6 to 456.9         R19, R08
SRAM clock pins                            568.4 to 617.8         434.9 to 487.6         356.3 to 410.5         R19
=========================================  =====================  =====================  =====================  ===========

The arrivals were read by ``make integration-figures``, one OpenSTA
session a corner on the routed database with sign-off's parasitics of
that corner, as late rising arrivals.

The mean arrival at the top's registers is the insertion delay that the
chip's tree must match. The port budgets of section 2.3 assume that the
neighbour's registers are clocked at the same moment as that mean, so
the chip's tree must deliver the edge to ``clk`` 660.0 ps (SS), 507.2 ps
(TT) or 417.7 ps (FF) ahead of its own leaves (run R19). Run R18, on
the same tree, read 680.0, 525.3 and 434.3 ps: its trunk from the clock
pin to the hub read 16 ps more at SS (236.5 against 220.2 ps at the hub's
output in sign-off's setup paths), so the figure moves with the trunk's
routing from one run to the next. Any difference at a corner
comes out of the port budgets of that corner.

3.2 Modes
---------

The block has two modes, listed in the following table.

=========  ==========  =====================  ================================================
Mode       Period      ``scan_en``            Use
=========  ==========  =====================  ================================================
``func``   0.941 ns    0                      Functional operation and scan capture
``shift``  10 ns       1                      Scan shift, every tile clock gate held open
=========  ==========  =====================  ================================================

Scan shift is entered by raising ``scan_en`` at least ten cycles before
the first clock edge that depends on it, and left by lowering it at least
ten cycles before the capture edge. Sign-off holds ``scan_en`` constant in
both modes, and the flow times it over ten functional cycles (9.41 ns),
so these ten cycles are its only timing bound. The full protocol is
given in section 5.

4. Reset and the pass-through bus
=================================

4.1 Reset
---------

``rst_n`` is synchronous and active low. It is registered once in the
top and once more in each tile, and every control flop is reset
synchronously. One rising edge with ``rst_n`` low is enough for a full
reset. The testbench run ``reset_pulse`` applies pulses of exactly one
cycle during a pass. Counted from edge E, the first rising edge at which
``rst_n`` is sampled low, and edge F, the first at which it is sampled
high again, the ports behave as in the following table.

===============================================  =============================================
Event                                            Rising edge
===============================================  =============================================
Last edge at which a mask beat can transfer      E (the beat is lost)
Last edge at which a render beat can transfer    E + 1 (the correct next beat of the stream)
Top units, the gather included, enter reset      E + 1
A kernel or grid word held for its memory        Written at E + 1 at the latest
Tiles enter reset                                E + 2
Top units but the gather leave reset             F + 1
Tiles and the gather leave reset                 F + 2
``msk_ready`` is driven to 1 again               F + 2 at the earliest
===============================================  =============================================

``msk_ready`` is 0 at every edge from E + 1, and ``rnd_valid`` from
E + 2, until the engine leaves reset. A beat offered in the first cycle
in which ``msk_ready`` is 1 again is accepted. A reset ends the open
strip, clears every register, empties the row buffer and the output
queue, and keeps the kernel and grid memories. The host must repeat its register writes and send a new
STRIP_START before any row.

After reset the parser expects a header, so it discards every beat until
one arrives with ``msk_first`` = 1. A packet that the reset cut is never
decoded from its middle, and the host must restart the mask stream at a
packet boundary. Only a KERNEL or GRID packet that was in flight at the
reset can lose words, so such a packet is sent again. With T the edge at
which its last beat was transferred, a packet was in flight unless
E >= T + 3 and ``msk_ready`` was 1 at some edge from T + 3 to E
(Tulle-RDR interface, section 3.3).

4.2 Pass-through bus
--------------------

The bus has no ready and no reset. Two flop stages are placed in the
top, stage 1 under the north pins and stage 2 under the south pins, with
one ``BUFx4_ASAP7_75t_L`` repeater per bit where the centre column crosses
the spine. In functional mode ``bus_out_data`` and ``bus_out_valid``
repeat ``bus_in_data`` and ``bus_in_valid`` of exactly two cycles earlier
in every cycle, whatever ``rst_n`` does. The testbench checks this in
every cycle of every run.

Because the stages have no reset, ``bus_out_valid`` is unknown after
power-up until two rising edges have passed with a defined
``bus_in_valid``. The 1,026 bus flops are scan flops on the top's chains
0, 1, 15 and 16. While ``scan_en`` is 1 they shift scan data, so the
comparator must ignore ``bus_out_valid`` from the rise of ``scan_en``
until twelve cycles after its fall (ten for ``scan_en`` to settle and two
for the stages), and the ingest block's beats of that time are lost.

5. Scan
=======

The block has 129 scan chains, each between its own ``scan_in`` and
``scan_out`` pin. Chains 0 to 16 belong to the top. Chain 17 + 7t + k is
chain k of tile t. Every flop is on a chain and no chain holds more than
450 flops. The kit's scan flops have only an inverted output, and each
flop inverts once, so a bit leaves a chain of odd length inverted.

The top's chains in run R12 are listed in the following table.

=======  ======  ========  ==============================
Chain    Flops   Inverts   Contents
=======  ======  ========  ==============================
0        359     yes       Bus stage 1
1        359     yes       Bus stage 1, top logic      
2        358     no        Top logic
3        359     yes       Top logic
4        358     no        Top logic
5        359     yes       Top logic
6        359     yes       Top logic
7        358     no        Top logic
8        359     yes       Top logic
9        358     no        Top logic
10       359     yes       Top logic
11       359     yes       Top logic
12       358     no        Top logic
13       359     yes       Top logic
14       358     no        Top logic
15       359     yes       Bus stage 2, top logic      
16       358     no        Bus stage 2
=======  ======  ========  ==============================

The chains of every tile are the same. They are listed in the following
table for run R08.

=============  ======  ========
Tile chain k   Flops   Inverts
=============  ======  ========
0              365     yes
1              366     no
2              366     no
3              365     yes
4              366     no
5              366     no
6              366     no
=============  ======  ========

The top holds 6,096 scan flops and each tile 2,560, so the block holds
47,056, and the longest chain takes 366 shift cycles (3.66 us at 10 ns).
The tester follows the protocol below, which the scan shift simulation
(``make check-scan-shift``) ran through every chain of the final
netlists of run R23, the top with the routed tile netlist in its 16
tiles, without a mismatch.

* ``scan_en`` changes at least ten cycles after its previous change and
  at least ten cycles before the next clock edge that depends on it. If
  the clock runs through those ten cycles, what the flops capture in
  them must be shifted out before the first compare.
* ``scan_in`` changes, and ``scan_out`` is sampled, only while
  ``scan_en`` has been 1 for ten cycles.
* Shift runs at a period of 10 ns or more. Each scan port has 4.0 ns of
  the period outside the block (section 2.3).
* ``scan_en`` is also the test enable of every tile clock gate, so all
  gates are open while it is 1.

A reset must follow a scan test before functional traffic, because the
chains leave every register in an arbitrary state. The kernel and grid
memories then hold arbitrary values too and must be loaded again,
because scan shift does not hold the memories' enables.

6. Power
========

6.1 Supply pins
---------------

The supply pins are the M9 straps of the block's mesh. They are 1.6 um
wide and run the full height of the die (y = 1.071 to 292.959 um). VDD
straps stand at x = 5.13 + 5.4 n um (108 straps, up to 582.93 um) and
VSS straps at x = 2.43 + 5.4 n um (109 straps, up to 585.63 um). The M8
straps below them run east to west at the same pitch, VDD at
y = 5.13 + 5.4 n um and VSS at y = 2.43 + 5.4 n um (54 straps each),
and are joined to the M9 straps wherever the nets meet. The block has no supply
pin on its edges, and its IR figures assume that it is fed only at the
bumps of section 6.2, never from the ends of its straps.

6.2 Feed plan
-------------

Every IR figure of the top assumes the bump array of the following
table, referred to the block's own outline (Tulle-RDR power
distribution, section 2).

=============================  ==============================================
Item                           Value
=============================  ==============================================
Pitch                          54 um in x and y
Pad                            20 x 20 um
Array                          11 columns by 6 rows
Bump centres                   x = 22.68 + 54 i um, y = 11.88 + 54 j um
Nets                           VDD where i + j is even, VSS otherwise
Bumps                          33 VDD and 33 VSS
Feed points                    12 a bump, 396 a net
=============================  ==============================================

Each pad centre lies midway between a VDD and a VSS strap in both
directions, so every pad covers three M9 straps and four M8 straps of
its own net. The feed points are the 12 crossings of those straps under
the pad.

6.3 Static IR drop
------------------

The 3% static drop limit of each rail is shared as 1.0% inside the tile
and 2.0% in the top, because the two drops add at a tile's cells. The
figures of both levels are given in the following table.

=========  ======  ====  ===========  ==========================================  ===========  ===
Level      Share   Net   Drop         Where                                       Check        Run
=========  ======  ====  ===========  ==========================================  ===========  ===
rdr_tile   1.0%    VDD   0.31%        Clock leaf buffer                           sign-off     R12
rdr_tile   1.0%    VDD   0.32%        Clock leaf buffer                           IR split     R12
rdr_tile   1.0%    VSS   0.29%        Clock leaf buffer                           IR split     R12
tulle_rdr  2.0%    VDD   1.94%        Output queue memory pins (east edge)        sign-off     R12
tulle_rdr  2.0%    VSS   1.61%        Output queue memory pins (east edge)        sign-off     R12
tulle_rdr  2.0%    VDD   0.87%        Top's own cells, centre tap's clock tree    IR split     R12
tulle_rdr  2.0%    VSS   0.95%        Top's own cells, centre tap's clock tree    IR split     R12
tulle_rdr  2.0%    VDD   0.44%        Output queue memory pins                    IR split     R12
tulle_rdr  2.0%    VSS   0.36%        Output queue memory pins                    IR split     R12
tulle_rdr  2.0%    VDD   0.23%        Tile pins                                   IR split     R12
tulle_rdr  2.0%    VSS   0.23%        Tile pins                                   IR split     R12
=========  ======  ====  ===========  ==========================================  ===========  ===

The two checks differ at the output queue memories. Sign-off charges
each of them the 5.84 mW of its typical-only model and the 1.5 mW of the
configuration, and takes 0.401 ohm a square for M8 and M9. The IR split
check (``make check-ir-split``) charges every memory 1.5 mW, as the
specification assumes, and takes 0.34 and 0.36 ohm a square. Both
figures of the top are estimates. A tile's cells see at most
0.23% + 0.32% = 0.55% on VDD in the IR split check. The sign-off figure
of the tile is its own run's, fed over its M5 pins.

6.4 Power
---------

Power on the testbench's sustained workload at TT (0.7 V) is given in
the following table.

=================================  ==================  ================================================  ======
Part                               Power (mW)          Basis                                             Run
=================================  ==================  ================================================  ======
One tile                           5.66                Tile's own workload run, of which 1.00 clock      R12
16 tiles                           90.5                16 x 5.66                                         R12
8 SRAM macros                      41.6                29.6 from the typical-only models plus 12.0 as    R12
                                                       1.5 mW a macro, an estimate
Top's own cells                    24.7                Clock 5.9, sequential 9.3, combinational 9.4      R12
Engine total                       156.8               Sign-off, annotated from the workload             R12
Engine, stalled pass               89.6                Render stream held back, every tile gate closed;  R12
                                                       155.1 with the gates open (Tulle-RDR power
                                                       distribution, section 6)
=================================  ==================  ================================================  ======

The engine therefore draws about 224 mA from VDD at 0.7 V, or 6.8 mA a
VDD bump, and eight engines about 1.25 W. These follow from the
estimate above. With every net toggling once in ten cycles and no clock
gating counted, the IR split check charges the top 184.6 mW (run R12).

7. Placement
============

7.1 Outline and orientation
---------------------------

The block is a 2:1 landscape rectangle of 588.06 x 294.03 um (172,907
um2), fixed at RTL freeze. Its core stands 1.08 um inside the die edge,
and no cell of the block lies in that margin. The width is 10,890 sites
of 0.054 um and the height 1,089 rows of 0.270 um.

The block is designed and checked in R0. MX keeps every pin on its
layer and track direction and the bus bit order rising eastward, but the
bus then enters on the south edge, so MX suits only a chip whose ingest
block lies south of the engine. MY and R180 reverse the bus bit order
against the ingest block's, and the turned orientations put the M4 and
M7 pins and the M8 and M9 mesh across their track directions, so none of
these is supported. In R0 and MX the origin must put the pins on the
chip's M4 and M7 tracks, and the bump array of section 6.2 is mirrored
with the block.

The tile abstract (``rdr_tile``) is valid only in R0 and MX, the
orientations in which the top places it (tiles 0 to 7 in R0 north of
the spine, 8 to 15 in MX south of it). Its LEF carries no symmetry
statement, and only these two orientations have been routed and signed
off with it.

7.2 Keep-out and routing over the block
---------------------------------------

The block uses M1 to M7 for signals everywhere inside its outline, and
M8 and M9 for its supply mesh over the whole die, so no chip wire may
cross it on any layer. The only connections from above are the bumps
on its M9 straps. The chip keeps its cells and wires outside the outline
and adds its own halo. The top keeps 2.16 um (eight rows) around each of
its own macros, which is a reasonable minimum for the chip's halo.

7.3 Eight engines side by side
------------------------------

The engines stand in one row from west to east, all in R0, so that each
bus runs north to south through its own engine and every engine has its
mask stream on the west and its render stream on the east. The east edge
of one engine then faces the west edge of the next, so the channel
between them carries that engine's 101 render pins (y = 137.4 to
156.6 um) and the next engine's 392 clock, reset, mask and scan pins
(y = 53.3 to 240.7 um). That channel is sized from the chip's own
routing of these nets.

Where the chip's bump grid continues across the row, the engine pitch
must be a whole number of bump pitches, so that every engine keeps the
feed plan of section 6.2. The first two such pitches are listed in the
following table.

============  ============  =========  ============================================
Pitch (um)    Channel (um)  Row (um)   Bump nets of the next engine
============  ============  =========  ============================================
594           5.94          4,746.06   Exchanged against the chip's checkerboard
648           59.94         5,124.06   Same as the chip's checkerboard
============  ============  =========  ============================================

Each pad covers straps of both nets, so the exchange at 594 um only
changes which straps a bump's vias land on. The sign-off feed of
section 6.2 then no longer describes that engine, and its IR figure
must be repeated.

8. Strip geometry
=================

With ``PIXELS`` = 3 a strip is W = 48 pixels wide, and one pass renders
one output row of it in 82 cycles. The host reads ``PIXELS`` from bits
[7:0] of register ID. The strip figures are given in the following
table.

===================================  ======================================================
Quantity                             Value
===================================  ======================================================
Strip width W                        16 x ``PIXELS`` = 48 pixels
Strip origin STRIP_X                 0 to 1024 - 48 = 976, else BAD_RANGE and no change
Row offset ROW_OFFSET                0 to 88 - 48 = 40
Mask row span needed                 W + 8 = 56 pixels, columns X - 4 to X + 51
ROW packet                           1 header and 6 data beats, 96 pixels from column
                                     X - 4 - ROW_OFFSET
Rows per strip                       H + 8 ROW packets for H output rows, y0 + H <= 1024
Render beats per pass                W / 8 = 6 PIXELS beats, one CRC beat per strip
Pass rate                            48 pixels in 82 cycles, 585.4 a kilocycle
Engine rate at 1.0625 GHz            622 Mpixel/s
Mask stream load in steady state     7 beats in 82 cycles
Render stream load in steady state   6 beats in 82 cycles
===================================  ======================================================

The workload run of the testbench measured 585.4 pixels a kilocycle on
the RTL (sign-off run of R12), against the requirement of 16 x 3 / 82.

The image computer was planned with 64-pixel strips, one per engine, so
that eight engines cover 512 pixels of swath. At 48 pixels the eight
cover 384, and the engine set renders 8 x 585.4 = 4,683 pixels a
kilocycle (4.98 Gpixel/s) instead of the planned 6,244 (6.63 Gpixel/s).
A swath of 512 pixels then needs 11 strips (528 pixels). The host can
render it in two rounds, eight strips and then three with five engines
idle, or deal out strips of successive swaths to whichever engine is
free, which keeps all eight busy and takes 11/8 of the strip time per
swath.

For a swath that starts at column S, the strip origins are S + 48 k for
k = 0 to 10, and the last strip runs 16 pixels past the swath. Where
S + 480 exceeds 976, the last origin must be 976, and that strip
overlaps the one before it. A swath at S = 512 therefore ends with a
strip at 976, which repeats columns 976 to 991. The whole field of 1,024
columns takes 22 strips, with origins 0 to 960 in steps of 48 and a last
one at 976, which is three rounds of the eight engines.

9. Known limitations and open items
===================================

In run R23 the top's sign-off ends in SIGNOFF PASS, and the tile's in
SIGNOFF PASS with the release bars, and every own check passes, flat
timing included. The items that stay open concern the implementation,
not the interface (the number of hold buffers, the post-route repair
stage); the README lists them.

The following limits hold beyond those items.

* The SRAMs are the kit's fake memories, whose timing views are typical
  only and which have no layout. They stay empty cells of their LEF size
  in the GDS, so every figure through them is an estimate, and the chip
  must repeat timing, IR, DRC and LVS with real memories.
* Sign-off ran the DRC deck on 354 of the die's 1,770 windows. LVS traced
  metal and vias to the cells' pins and extracted no device, because the
  kit has no LVS deck. The kit has no antenna rules, so antennas were not
  checked.
* The mask inputs keep 13.1 ps of setup margin at SS and 19.1 ps of
  hold margin at FF, and ``rnd_ready`` 31.0 and 21.9 ps (run R19), so
  their budgets cannot grow much. ``rst_n`` reaches its 19 registers
  beside its pin (section 2.1), and the hold of those paths at FF rests
  on delay cells that the flow puts in front of the registers (run R23).
* The top's clock insertion delay is about 660 ps at SS (run R19), set
  by the tile trunk's reach to the east tiles, and the chip's tree must
  match it.
* The flow times the shift paths through the functional constraints with
  ``scan_en`` free. Only sign-off and the flat timing check read the
  shift constraints.
