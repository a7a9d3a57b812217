.. ==========================================================================
.. plan.rst
.. Specification of the Tulle-RDR renderer engine
.. ==========================================================================

==============================
Tulle-RDR specification
==============================

1. Design
=========

Tulle-RDR renders the reference image of one strip of a mask inspection
swath. Each output pixel is the sum over four shared 9x9 kernels of that
kernel's convolution with the rasterized mask, weighted by the kernel's
coefficient at the pixel. The coefficients are interpolated bilinearly
from a 17x17 grid of nodes with 64-pixel spacing. The engine renders one
output row of a strip per pass of 82 cycles.

The design has two levels. The tile ``rdr_tile`` owns ``PIXELS`` adjacent
output pixels and is hardened once and placed 16 times. The top
``tulle_rdr`` holds the packet parser, the registers, the row buffer, the
window aligner, the kernel and grid stores, the pass sequencer, the tap
broadcast (spine), the output gather with its queue, the pass-through bus
stages and the 16 tiles. ``PIXELS`` is set in ``rdr_pkg``, and the strip is
``W`` = 16 x ``PIXELS`` pixels wide. The core clock ``clk`` runs at
1.0625 GHz (0.941 ns) in functional mode and at 100 MHz in scan shift.

The ports, packets, registers and the arithmetic are given in the
Tulle-RDR interface document. This document gives the structure, the
schedule and the implementation targets.

2. Units
========

The top contains the units in the following table.

======================  ======================  ==========================================================
Unit                    Module                  Function
======================  ======================  ==========================================================
Reset pipeline          ``rdr_reset``           Registers ``rst_n`` and fans it out
Packet parser           ``rdr_parser``          Lands the mask stream, decodes it and holds barriers
Registers               ``rdr_regs``            Configuration and status registers
Row buffer              ``rdr_row_buffer``      Stages a row and writes it into three 64x256 macros
Window aligner          ``rdr_aligner``         Shifts each row read into the window of every tap
Kernel store            ``rdr_kernel_store``    Two kernel sets in one 256x64 macro
Grid store              ``rdr_grid_store``      Grid nodes in two 256x64 macros, even and odd columns
Pass sequencer          ``rdr_sequencer``       Starts passes, issues taps and node beats
Tap broadcast           ``rdr_spine``           Registers between the centre and the tiles, both ways
Output gather           ``rdr_gather``          Packs tile results into beats, merges responses
Strip signature         ``rdr_crc32``           CRC-32 step over one 96-bit beat
Output queue            ``rdr_out_fifo``        128 x 128-bit queue in two 1R1W macros
Bus stage               ``rdr_bus_stage``       One flop stage of the pass-through bus, placed twice
======================  ======================  ==========================================================

Each tile contains the units in the following table.

=====================  ==================  ===============================================================
Unit                   Module              Function
=====================  ==================  ===============================================================
Input registers        ``rdr_tile``        Registers every tile input at the pins
MAC array              ``rdr_mac_array``   4 x ``PIXELS`` multiply-accumulates and the holding bank
Coefficient evaluator  ``rdr_coef_eval``   Node store and the bilinear interpolation of each row
Weighting              ``rdr_weight``      One shared multiplier, shift, rounding and saturation
Clock gate             ``rdr_clock_gate``  Wrapper of the kit's ICG cell
=====================  ==================  ===============================================================

SRAMs are reached only through the wrappers ``rdr_sram_64x256``,
``rdr_sram_256x64`` and ``rdr_sram_128x64_1r1w``.

3. Pass schedule
================

3.1 Tap order
-------------

Pass ``r`` renders output row ``y0`` + ``r`` from strip rows ``r`` to
``r`` + 8. Tap ``n`` = 9 x ``i`` + ``j`` (0 to 80) is kernel row ``i`` and
kernel column ``j``. Counting the pass's 82 cycles from ``P0``, the row
buffer is read at ``P0`` + 9 ``i`` for kernel row ``i``, and the kernel
store at ``P1`` to ``P81`` for taps 0 to 80. The kernel store is therefore
free at ``P0`` of every pass, and the row buffer in 73 of its 82 cycles.
A staged mask row is written into the row buffer in any cycle in which
the row buffer is not read, and a pending kernel or grid word in any
cycle in which its macro is not read, so loads also proceed while no
pass runs.

A pass starts when the strip's rows ``r`` to ``r`` + 8 have been
received, fewer than ``H`` passes of the strip have started, and the
output queue has room for the pass (section 6). Once started, a pass runs
its 82 cycles without a stall.

3.2 Tile port timing
--------------------

The tile sees a pass as the following sequence at its pins. ``T0`` is the
cycle in which tap 0 is at the pins, and ``Tn`` the cycle ``n`` later.

==================  ===============  ========================================================================
Ports               Cycles           Contents
==================  ===============  ========================================================================
``tap_valid``       T0 to T80        1 for the 81 taps of a pass, 0 in every other cycle
``tap_first``       T0               1 with tap 0 only
``tap_last``        T80              1 with tap 80 only
``tap_coef``        T0 to T80        Word ``n`` of the active kernel set at ``Tn``
``win_pixels``      T0 to T80        Pixel ``p`` at ``[8p+7:8p]``: ``M(r+i, R + PIXELS x t + p + j)`` at ``Tn``
``node_*``          T1 to T4         The four node beats of row ``y`` = ``y0`` + ``r``
``pix_valid``       T80 + 40 latest  Results of the pass, held until ``pix_taken``
``cfg_*``           T0 - 2 onwards   Static until the results are taken
==================  ===============  ========================================================================

``t`` is ``cfg_tile_index``. The next pass's ``T0`` is at the earliest
``T82``. The node beats come in the order (``rho``, ``pi``) = (0, 0), (0,
1), (1, 0), (1, 1). With ``gx0`` = ``X`` / 64 and ``gy`` = ``y`` / 64,
beat (``rho``, ``pi``) carries node (``gx0`` + 2 ``pi``, ``gy`` + ``rho``)
in ``node_data[63:0]`` and node (``gx0`` + 2 ``pi`` + 1, ``gy`` + ``rho``)
in ``node_data[127:64]``. ``node_tag[2]`` is ``rho``, ``node_tag[1]`` is
``pi`` and ``node_tag[0]`` is 1 on the fourth beat only. ``node_fy`` is
``y`` mod 64. A node of
a column beyond 16 is never used by a pixel and has no defined value.

A tile pixel at ``x`` = ``X`` + ``PIXELS`` x ``t`` + ``p`` uses the nodes
of columns ``x`` / 64 and ``x`` / 64 + 1, which are columns ``k`` and
``k`` + 1 of the four beats' columns, with ``k`` = ``x`` / 64 - ``gx0``
(0 to 2).

The tile finishes the coefficients of row ``y`` before ``T80``. Once tap
80 has passed the tile's input and product registers, the accumulators
hold the complete sums, which are copied into the holding bank, and the
coefficients of row ``y`` become the weighting bank. The weighting unit
then forms the ``PIXELS`` outputs and raises
``pix_valid`` with ``pix_data`` (pixel ``p`` at ``[12p+11:12p]``) no
later than ``T80`` + 40. ``pix_taken`` is a one-cycle pulse that the top
gives only while ``pix_valid`` is 1. ``pix_valid`` falls within two
cycles of the pulse at the pin. Because the top reserves queue room
before a pass starts, it always takes the results before the next pass's
``T80``, so the holding bank and the result registers are never
overwritten before use.

3.3 Top pipeline
----------------

The path from the sequencer to the tile pins is as follows. All
broadcast signals (window, tap, node beats and controls) pass through the
same number of stages, so each tile sees its window slice and the tap in
the same cycle.

=====================  ==================  =======
Stage                  Where               Cycles
=====================  ==================  =======
Sequencer issue        top, centre         1
SRAM read              macros, centre      1
Row register           top, centre         1
Window and tap         top, centre         1
Spine register         top, spine          1
Tile input register    tile                1
Product register       tile                1
Accumulator            tile                loop
=====================  ==================  =======

The row register holds the ``W`` + 8 pixels of the row that start at the
row offset, so the window register needs only a 9-way shift by the tap
column. The tile results return through one spine register to the gather,
and ``pix_taken`` goes back through one.

4. Memories
===========

All eight macros are in the top. The FakeRAM timing views are typical
only, so every figure that rests on them is an estimate, and the
constraints derate them by 10%.

The memory map is given in the following table.

===============  =======================  =====  ==================================================
Memory           Macro                    Count  Word at address
===============  =======================  =====  ==================================================
Row buffer       ``fakeram7_64x256``      3      Strip row ``a`` at ``a`` mod 64, macro ``m`` holds pixels 32m to 32m + 31
Kernel store     ``fakeram_256x64``       1      Word ``n`` of set ``s`` at 128 ``s`` + ``n``, bits ``[47:0]``
Grid store even  ``fakeram_256x64``       1      Node (``gx``, ``gy``), ``gx`` even, at 9 ``gy`` + ``gx`` / 2
Grid store odd   ``fakeram_256x64``       1      Node (``gx``, ``gy``), ``gx`` odd, at 8 ``gy`` + (``gx`` - 1) / 2
Output queue     ``fakeregfile_128x64``   2      Entry: ``[95:0]`` data, ``[97:96]`` kind, ``[98]`` last
===============  =======================  =====  ==================================================

Every macro but the queue pair has one port. A macro's read data is used
only in the cycle after its read, because a write cycle changes it. The
queue pair is read and written in the same cycle, and a read of the entry
that is written in that cycle returns old data. The queue therefore
keeps an occupancy count, bypasses the macros only when it is empty,
reads them otherwise, and accepts no write while full.

5. Parser and barriers
======================

The parser accepts a beat only while the unit behind it can take it. A
ROW's data beats go into the row buffer's staging register, which holds
one row. A KERNEL or GRID word goes into a one-word pending register of
its store. The parser stalls while the staging or pending register is
full.

A barrier (REG_WRITE, REG_READ, GRID, or KERNEL to the active set) waits
until the sequencer is idle: no pass is running, the results of every
started pass are in the queue, and no further pass can start from the
rows received. A row is released for reuse once the pass that reads it
last has read it, which is pass ``a`` for row ``a``.

6. Output gather and queue
==========================

The gather takes the results of all 16 tiles at once, packs them into
``W`` / 8 PIXELS beats and writes them into the queue, one a cycle. The
CRC-32 of the interface document runs over these beats as they are
written. After the last pass of a strip the gather writes the CRC beat.

The queue has 128 entries. The gather keeps a count of reserved entries.
A pass may start only while the entries that are neither occupied nor
reserved number at least ``W`` / 8 + 1. At the start the pass reserves that
many. Each PIXELS beat that is written uses one reserved entry. At the
end of a pass that is not the strip's last, the spare entry is given
back, and at the end of the last pass it takes the CRC beat. A response
is written only into an entry that is neither occupied nor reserved, so
no response can take the room of a pass.

7. Clocks, reset, modes and scan
================================

One clock ``clk`` runs the whole design. The modes are listed in the
following table.

=========  ==========  ============  ====================================
Mode       Period      ``scan_en``   Use
=========  ==========  ============  ====================================
``func``   0.941 ns    0             Functional operation
``shift``  10 ns       1             Scan shift
=========  ==========  ============  ====================================

Both modes use 28 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. Setup is met at SS (0.63 V, 100 C) and hold at FF and SS, with
extracted parasitics.

``rst_n`` is synchronous. It is registered in ``rdr_reset`` and once more
in each tile. The gather's own reset register in ``rdr_reset`` holds it in
reset one cycle longer than the other top units, until the tiles leave
reset, because it must not take the results that a tile still shows
before its reset. The 19 registers that ``rst_n`` reaches (the units', the
gather's, the 16 tiles' and the mask ready register, which takes the pin's
``rst_n`` through six gates so that ``msk_ready`` falls at the first edge
at which ``rst_n`` is sampled low) are fixed in the west column beside the
pin with the gates between the pin and them, so that the port's input
budget covers only a short wire and the long wires lie in
register-to-register paths. Every control flop is reset
synchronously. The bus stages
have no reset, so they repeat the bus through a reset, and neither have
the wide data registers whose contents are never used before they are
loaded again (the mask landing registers, the row staging, row and
window registers, the tap and node words, the spine's data copies, the
result data and the pending load words). SRAM contents are kept. A
four-state simulation of the whole top from unknown flops checks that no
control output is unknown once the reset has taken effect.

Every flop is a scan flop, and a chain holds at most 450 flops. Each tile
has 7 chains between its own ``scan_in`` and ``scan_out`` pins, and the
top has 17, so the top has 129 scan pairs on its west edge. The counts
are sized for the largest design that the plan permits (``PIXELS`` = 5
with one more spine stage), so neither option changes a port. Clock gates
stop the tile's MAC array, holding bank, node store and coefficient
banks while they have no work. Their test enable is ``scan_en``.

8. Floorplan
============

8.1 Tile
--------

The tile is sized from its own synthesized cell area at 58% starting
utilization, with the scan flops swapped in first. Its aspect ratio is
chosen so that the top comes out at 2:1: eight tiles and the fixed
columns and channels make the top's width, and two tiles and the spine
make its height. At ``PIXELS`` = 3 this gives a die of 46.224 x 125.820 um.
Every signal pin lies on M5 along the tile's bottom edge, which faces the
spine, in data-flow order (scan inputs, window, taps, clock and reset,
node beats, configuration, results, scan outputs). The tile routes
signals on M1 to M5. Its grid has M1 and M2 followpins and M5 straps,
which are also its supply pins.

8.2 Top
-------

The top is a 2:1 landscape rectangle of 588.06 x 294.03 um. Its regions
are listed in the following table.

==============  ==============  ==============================================================
Region          Size (um)       Contents
==============  ==============  ==============================================================
Tile rows       2 x 8 tiles     Tiles 0 to 7 north (R0), 8 to 15 south (MX), pins facing the spine
Spine           40.23 high      Spine registers, result return, broadcast copies
Centre column   138.62 wide     Bus stage 1 at the north end, row buffer macros 0 and 1 north of
                                the spine and macro 2 with the kernel store south of it, the
                                grid stores below them, all upright in pairs with their pin
                                edges facing the logic between them, the aligner and the bus
                                repeater band at the spine, bus stage 2 at the south end
West column     10.80 wide      Mask stream registers and parser, clock, reset and scan pins
East column     23.49 wide      Output queue macros, gather tail and CRC, render pins
Channels        4.32            Between tiles and columns, without rows or logic
==============  ==============  ==============================================================

The height is two tile heights, the spine and the core margins. The
width follows from the 2:1 ratio, and the centre column takes what the
tiles and the other columns leave. The spine is 40 um high, not the
24 um that the tile rows alone would leave, because every broadcast net
runs along the pin edges of four tiles and the rows there overflowed in
global routing with the lower spine (run R06). The memories stand
upright, because a quarter turn puts their M4 pins across the M4 tracks,
where the router finds no access point (run R07).

The pass-through bus enters on the north edge and leaves on the south
edge, on M7 at a 0.192 um pitch between x = 238.54 and 336.85 um, inside
the middle third (196.02 to 392.04 um). Bit 0 is at the west end, the
bits rise eastward and the valid follows bit 511, in the same order and
at the same x on both edges. The top routes signals on M1 to M7 and
crosses the tiles only on M6 and M7. Its grid has M1 and M2 followpins
and M5 straps in its own cell areas, and an M8 and M9 mesh over the
whole die, 1.6 um wide at a 5.4 um pitch, that is joined to each tile's
M5 straps by via stacks.

Each bus bit crosses the centre column in two segments of about 143 um,
from the stage 1 band to the repeater band at the spine and from there
to the stage 2 band. The memories fill the column between the bands, so
no other repeater can stand there. The kit's scan flops have QN only, and
synthesis puts an inverter behind each stage register to restore the
polarity. That inverter is fixed beside its register, and stage 1's is
an ``INVx4_ASAP7_75t_L`` that drives the north segment. The repeater at
the spine is a ``BUFx4_ASAP7_75t_L``. Registers, inverters and repeaters
are fixed under their pins before global placement, so that the bus runs
straight between them.

The far-end slew of a segment is taken as the root sum of squares of the
driver's output slew at the segment's load and ln 9 times the Elmore
delay of the wire. The bus nets of run R10 measured 13.6 ohm per um on
M7 and 20.0 ohm per um on M5, and 0.16 fF per um at the median and up to
0.25 fF per um where both neighbours run alongside. The router took M7
and M5 for about 40% of the length each and M3 (36 ohm per um) for 20%.
The design target is 200 ps at SS, which leaves the 320 ps limit room
for a swap of the driver to RVT in the ECO stage (1.2 times the driver's
own slew) and for detours. The far-end slew at SS for 0.25 fF per um is
given in the following table. Beyond x4 the wire term dominates, so a
larger driver gains little.

======================  ============  ======  ======  ======  =====================
Driver                  Slew (ps/fF)  143 um  143 um  143 um  Longest segment for
                                      on M7   on M5   on M3   200 ps on M5 (um)
======================  ============  ======  ======  ======  =====================
``INVx2``               5.8           227 ps  243 ps  300 ps  122
``INVx3``               3.9           167 ps  187 ps  257 ps  151
``INVx4``, ``BUFx4``    2.9           137 ps  162 ps  239 ps  165
``BUFx6f``              2.0           113 ps  141 ps  226 ps  176
======================  ============  ======  ======  ======  =====================

On M3 the wire term alone exceeds the target over 143 um, whatever the
driver, so the segments meet it only on M5 and M7.

8.3 Top clock tree
------------------

The top's clock tree is built from the floorplan in three parts. A trunk
of ``BUFx16f`` buffers runs from the ``clk`` pin on the west edge along
the spine centre line to a hub at the middle of the centre column, with
a buffer every 80 um. From the hub one buffered branch runs to a tap in
each region, along the spine and then up or down the centre column, and
the tree builder grows one tree under each tap. The taps are listed in
the following table.

============  ==================================================  ==========
Tap           Sinks                                               Offset
============  ==================================================  ==========
west          West column: mask stream registers, parser, reset   -30 ps
              registers
spine_west    Spine registers of the west tiles                   0
centre        Aligner, spine registers and repeaters at the       0
              centre column crossing
north         Row buffer logic and memories 0 and 1               0
south         Row buffer memory 2, kernel and grid stores         0
spine_east    Spine registers of the east tiles                   0
east          Gather tail, CRC, output queue, render registers    0
bus_in        Bus stage 1 (``bus_mid_*``), wherever it stands     -15 ps
bus_out       Bus stage 2 (``bus_out_*``)                         0
tiles         The 16 tile clock pins, on a trunk of their own     0, at the
                                                                  tile's
                                                                  registers
============  ==================================================  ==========

A tap stands at the centroid of its sinks. After the tree, the mean
slow-corner arrival of each tap's registers is measured, and every tap
that comes earlier than the latest, after its offset, gets ``BUFx4``
delay buffers ahead of its tap buffer. The latest tap of the first
measurement is the target of every later round, and the rounds go on
until one adds nothing, so each tap ends within half a buffer (about
13 ps) of the target. Run R12 stopped after two rounds and took a new
target in the second, which left the centre and bus input taps about
24 ps short.

The tile clock pins have a trunk of their own. It leaves the root buffer
beside the ``clk`` pin and runs east along the spine centre line with a
``BUFx16f`` every 80 um. Every tile's clock pin faces the spine, and a
``BUFx8`` driver at the pin is fed from the trunk segment above it. In
the balance a tile counts at its pin's arrival plus its own insertion
delay, the maximum clock tree path of its slow-corner Liberty (204.5 ps),
so that its registers are clocked with the top's. The trunk takes about
50 ps per 80 um at SS, so the registers of the two east tiles come about
650 ps after the pin even without delay, and they set the latency. The
top's taps and the other tiles are delayed to them, each tile by its own
chain of ``BUFx4`` on the spine side of its driver. With the tile pins on
the region trees (run R11), the tiles' registers came about 150 ps after
the top's, and flat timing read -146.9 ps of setup at the ports, because
its reference register is then a tile register.

Two taps are set early on purpose. An input port's hold check starts
from the reference register's early clock and ends at the capturing
register's late clock, so that OCV on the whole latency works against
it, and with balanced taps the bus and mask inputs missed hold at FF by
about 40 ps each. The offsets must keep the port registers inside the
port skew limit of 5% of the period (47 ps) from the mean arrival of all
registers. In run R12 the bus input tap was set 35 ps early, and
sign-off read its registers 53 ps before the mean at SS, because the bus
regions come out 11 to 19 ps earlier against the rest after routing than
the tree's estimates show. The offset is now 15 ps, and hold repair
delays the bus inputs for the rest.

Every register on a port path (1,502, the scan chain ends among them)
is checked against the mean arrival after the tree and again after
global routing. One that comes later than the mean by more than 25 ps at
SS moves to the clock net whose arrival lies nearest the mean, among the
other leaf nets of the same clock gate and polarity and the net that
feeds its own leaf buffer, provided that the net's driver stands within
30 um of it. In run R12 two chain ends on a slow leaf read 61 and 73 ps
after the mean at sign-off. In run R13 they moved to the net that feeds
their leaf buffer, a branch net whose driver stood farther away, and the
clock slew at their pins read 134.6 ps at TT against 60; the reach bound
keeps the slew of a leaf.

The SRAM clock pins are taken off the clock net before the tree, because
the tree builder would put them on the macro branch with the tiles and
clock them well ahead of their registers. After the tree each gets a
``BUFx8`` driver of its own beside its pin, fed from the tap net of the
region whose leaf lies nearest to it, so that a memory is clocked ahead
of the registers that feed it. The memories need 50 ps of hold on their
inputs. Up to run R17 the driver was fed one level above the leaves;
with the memory's 25 fF pin and the wire from the branch net, that put
the memory's clock with or after its registers' (a grid store memory
411.0 ps at FF against 346.8 ps at its data register, tree stage before
repair), and hold repair put about 820 buffers on the memories' inputs.
From the tap net the same stage put 30.5 there (run R18 record, section
2). The memories' input paths keep more than 200 ps of setup slack at
SS, and their outputs leave 218 ps after the clock edge, so the early
clock binds no path. The flow's hold repairs see 18 ps of hold uncertainty at
the SRAM clock pins instead of 8 ps, because the routed clock wires to
those pins came out about 10 ps later than their estimates (run R11).
They see 30 ps at the clock pins of the registers that capture tile
outputs: routing took about 6 ps from those paths in run R13, and in run
R18 a tile's clock pin arrived 12.7 ps earlier and the registers' leaf
10.6 ps later once routed than global routing's estimates. Runs R13 and
R14 used 20 ps there, 6 ps more for the tile views' clock to output arcs
at FF, which lay up to 11 ps above the tile's early clock arrival, so
that flat timing read -8.2 ps where sign-off on the views read -2.2 ps
(R13). From run R15 the views hold the early arrival at TT and FF and
the derates in their checks (flat timing notes, section 7). The
registers that capture the scan and reset inputs, whose paths have ten
cycles of setup, see 40 ps (runs R16 and R18). The single-cycle stream
inputs (the mask inputs and ``rnd_ready``) are counted 22 ps before the
port reference instead, which moves only the paths from those ports:
flat timing takes its port reference from all the block's registers,
the tiles' included, and read -5.0 ps of hold on them in run R18 where
sign-off read +6.0 ps (run R19 record, section 2). After routing, the
eco speeds those paths where their setup needs it.

Hold repair alone may use the kit's delay cells (``HB1xp67`` to
``HB4xp67`` in the R flavour), which the placement's dont-use list bars
with every other weak cell. HB4xp67 delays about 40 ps at FF for 1.4
times the area of ``BUFx2``. In run R12, 6,976 ``BUFx2`` hold buffers
delayed mainly the bus inputs (1,997), the SRAM inputs (994), the mask
stream inputs (717) and the gather's tile outputs (316).

Every repair before routing keeps 20% of the slew and capacitance limits
in hand and buffers any wire longer than 100 um, since the routed slew of
long wires exceeded the estimates by more than the margin (run R11). The
global-route stage repairs slew and capacitance once more after its
timing repairs, whose buffer removal had joined a kept net's sinks to
75 (run R19).
Tile inputs are held tighter. After global routing, every tile input pin
whose estimated slew exceeds 55 ps gets a ``BUFx4`` of its own beside the
pin. In run R12 routing took two tile inputs that the repair had left
under 80 ps to 125.0 and 102.6 ps, against the views' 100 ps. The first
hung on a 22 fF net whose driver stood 64 um away.

Large fan-out is split before detailed routing. After global routing,
each signal net of more than 48 sinks (clock nets apart) whose worst
setup slack on the estimates is at least 30 ps has its sinks cut by
recursive bisection into groups of at most 32, each behind a
``BUFx4f`` at the group's centre. In run R15 sign-off read up to
376.8 ps of slew at FF at the far sinks of three placement buffer nets
of 60 to 114 sinks, packed in clusters of about 20 by 14 um, whose
routed wire was resistive (25.6 fF and 10.8 kOhm in 343 segments on
one of them), while the estimates had passed them within the 20%
margin. A fan-out bound in the repairs themselves split critical nets
too and cost 29 to 42 ps of setup at placement. Nets over 48 sinks with
less setup room are left to the repairs and listed in the stage's log.

After the tree, a register farther than 30 um from its leaf driver
moves to the nearest leaf net of the same tap with room whose driver
stands nearer, and one with no such net within reach gets a ``BUFx4``
of its own beside it, fed from its leaf net. In run R16 sign-off read
67.7 ps of clock slew at TT, against 60, at a register that the tree
builder had hung on a leaf 42.9 um away. The repairs also hold the
registers behind the scan inputs and ``rst_n`` to 24 ps of hold
uncertainty, since routing took about 16 ps from ``scan_in[13]``'s path
after its repair in R16. Both rules were added after run R16 and have
been run through routing and the eco in a scratch folder only.

9. Timing budgets
=================

Top port budgets count from the mean clock arrival at the registers, and
each interface's figure applies to all its ports, the ready signals
included. They are listed in the following table.

==============================  ===============  ================  =========
Ports                           Input max (ns)   Output max (ns)   Load (fF)
==============================  ===============  ================  =========
``msk_*``                       0.423            0.423             4
``rnd_*``                       0.376            0.376             4
``bus_*``                       0.470            0.470             10
``rst_n``, ``scan_*`` (func)    0.470            0.470             4
every port (shift)              4.0              4.0               as above
==============================  ===============  ================  =========

Every input is driven by ``BUFx4_ASAP7_75t_R``, and every minimum delay
is 0. The reset and scan ports come from distant controllers, so they
take the bus figure. Every top port is registered next to its pin, except the
scan ports in functional mode, where ``scan_en`` is held at 0.

A register-to-register path has about 790 ps for logic and wire at SS
after 28 ps of uncertainty, the flop's setup and clock-to-output and the
5% derate. The accumulate loop of the MAC array is one cycle by
architecture, because one pixel's taps arrive back to back, so it must
close in one period with its product register ahead of it.

The tile's own port budgets follow from the top floorplan. Every tile
input is launched by a spine register in the top and every tile output
is captured by one, with up to about 300 um of buffered wire between the
register and the tile pin. The top's part of such a hop is the spine
register's clock-to-output delay (about 70 ps at SS), the buffered wire
(about 150 ps for 300 um), the 5% derate and the difference between the
spine's and the tile's clock arrival, about 260 ps in all. Each tile port
therefore gets 450 ps against the mean clock arrival, as input and as
output delay, which leaves the top about 190 ps of margin. The tile keeps
941 - 28 - 450 = 463 ps for its own part, which is one port buffer, the
wire inside the tile and a register's setup time or clock-to-output
delay. In shift mode both budgets are 40% of the period. Tile inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF.

The constraints hold two timing exceptions, both inside ``clk`` and both
of ten cycles (setup 10, hold 9). In functional mode the paths from
``scan_in`` and to ``scan_out`` of the top get ten cycles. ``scan_en`` is
held at 0 in that mode, so no flop selects its SI pin and the scan ports
carry no functional data. The relaxation is needed because the tile's
timing model keeps its ``scan_in`` arcs whatever ``scan_en`` holds, and a
multicycle path rather than a cut keeps the tile pins constrained. The
shift mode times these ports in full. Second, the implementation flow,
and only the flow, leaves ``scan_en`` free so that the shift paths get
hold repair, and it times ``scan_en`` over ten cycles at both levels.
Neither sign-off mode contains that multicycle path, so the flow's ten
functional cycles (9.41 ns) are the only bound on the ``scan_en`` tree.

Both exceptions rest on the stitched netlist and on the scan protocol.
``scripts/check_scan_paths.tcl`` (``make check-scan-paths``) holds the
netlist of each level to the rules in the following table, looking
through buffers and inverters, and the scan shift testbench asserts the
protocol of its stimulus.

============  ======================================================  ==============================================
Path          Netlist rule                                            Testbench assertion
============  ======================================================  ==============================================
``scan_en``   Loads only SE pins of scan flops and clock gates and    Changes at least ten cycles after its previous
              the tiles' ``scan_en`` pins, each through an even       change and ten cycles before the next shift
              number of inverters                                     edge
``scan_in``   Loads only SI pins of scan flops, or the tiles'         Changes only while ``scan_en`` has been 1 for
              ``scan_in`` pins, whose SE or ``scan_en`` pin is one    ten cycles, and is unknown outside the shift
              of the loads above
``scan_out``  Driven by one scan flop's QN or one tile's              Compared only while ``scan_en`` has been 1
              ``scan_out`` pin                                        for ten cycles
============  ======================================================  ==============================================

A change of ``scan_en`` therefore moves only the scan muxes and the test
enables of the clock gates, a value on ``scan_in`` reaches only scan
muxes that ``scan_en`` at 0 closes, and each ``scan_out`` repeats one
flop's output. Every scan port path that a test uses starts and ends at
a shift edge, where the shift constraints time it in full, and every edge
that depends on a change of ``scan_en`` comes ten cycles after it. A
``scan_in`` port that drives nothing fails, because an open chain proves
nothing. The tile's rules end at its own pins and the top's at the
tiles' scan pins, so the argument holds only when both levels pass on
the routed databases that sign-off times.

The testbench shows the protocol of its own stimulus only, and the
tester's patterns must keep the same ten cycles. Its clock runs on
through each change of ``scan_en``, and what the flops take in those ten
cycles is shifted out before the first compare, which stands for a tester
that stops the clock there. Neither check bounds a delay. Each check is
seen to fail on a bad case: the SE pin of the first flop of tile chain 0
moved to ``rst_n``, and the first scan bits driven five cycles into the
window of ``scan_en``.

10. Size, power and IR drop
===========================

The plan estimates about 24,000 cells per tile and 17,000 in the top,
pass-through flops included. ``PIXELS`` is set within 3 to 5 after the
first synthesis, to the value whose tile comes nearest 24,000 cells, and
the throughput target follows as 16 x ``PIXELS`` / 82 pixels a cycle.
The first synthesis gave 23,828 cells at 3, 28,514 at 4 and 32,837 at 5,
so ``PIXELS`` is 3 and the throughput target is 0.585 pixels a cycle. At
5 the tile would also have held 3,474 flops, more than its 7 chains of
450 can take. The top's own logic synthesized to about 30,000 cells,
over the plan's estimate because of the aligner's offset shifter, the
per-group broadcast copies and the CRC.

Power is estimated at about 150 mW at TT, with 1.5 mW for each SRAM macro
at full rate. The 3% static IR drop limit of each rail is shared as 1.0%
inside the tile and 2.0% in the top, because the drops of the two levels
add. SLVT cells are at most 28% of the cells at each level, and LVT is
unrestricted.

11. Verification and sign-off
=============================

11.1 Reference model and testbench
----------------------------------

The Python reference model renders mask-stream packets into render
beats, bit-exact in every format, with the barrier order, the errors,
the registers, the CRC-32 and the reset. Its unit tests cover the
arithmetic, the rounding ties and the CRC check value. The self-checking
top-level testbench was written from this specification, separately from
the RTL. It checks every render beat against its own transcription of
the arithmetic and checks the pass-through bus in every cycle. Its runs
are listed in the following table.

================  ==========================================================================
Run               Stimulus
================  ==========================================================================
``workload``      Sustained rendering of 64 passes in steady state, with the throughput figure
``kernels``       Strip from an empty row buffer, a kernel set loaded during a strip and
                  switched, a load to the inactive set while the render stream is held
``grid``          Grids whose rows differ, rows 64, 65 and 127, the largest legal origin and
                  one above it, loads that end on an odd-column node used by the next pass
``registers``     Every register, illegal values and addresses, accesses between rows
``backpressure``  Render stream held until the queue fills, responses racing passes for the
                  last entries, the next strip's configuration right behind the last row
``pauses``        Mask stream pauses within rows and packets
``reset``         Reset in mid-packet and mid-pass, a held beat that reads as a header, an
                  access in the first cycle after reset, the bus through reset
``limits``        Saturation through every quotient bit, rounding ties, extreme shifts,
                  offsets and origins
``malformed``     Bad opcodes, truncated packets of each kind, ranges out of bounds, stray beats
``vectors``       Replay of vectors that the Python model generates
``stall``         The workload's strip and a status read with the render stream held low, in
                  which the 16,000 cycles (``+stall_cycles=N``) from 3,000 cycles after the
                  last row are the stalled window. Through the window the strip's first beat
                  is held, ``msk_ready`` is 0 behind the waiting read, and, in
                  ``make check-stall``, every tile clock gate is closed
================  ==========================================================================

The workload prints ``FIGURE pixels_per_kcycle N``, where ``N`` is the
pixels of 64 passes in steady state times 1,000, divided by the cycles
from the first beat of the first of those passes to the first beat of
the pass after the last. A planted fault that stretches every pass to 83
cycles fails that run.

11.2 Sign-off
-------------

Sign-off is the ``signoff`` command, configured in ``signoff/`` for the
tile and the top. Every landing runs the groups that need only the
sources (lock, design, bench, coverage, mutants, goals and faults), the
tile flow through placement, and the early constraint checks of both
levels. The project's own scripts cover what the command does not: the
floorplan and scan check of each level (utilization, pin sides, keep-outs,
macro orientation, routing layers, chain length and ends, SLVT share) and
the bus check (two flop stages per bit in the top level, pin order and
the middle third of both edges). Each of them has a bad case that it is
seen to reject.

11.3 Surviving mutants
----------------------

The mutants check of the top leaves the three survivors in the following
table. None of them is answered by a test, because none changes what the
ports show under the tile port timing of section 3.2.

========================================  ==================  ===========================================
Mutant                                    Unit                Evidence
========================================  ==================  ===========================================
``pix_taken`` copy of tiles 4 to 7        ``rdr_spine``       Induction proof with free inputs
stuck at 1
``issue_run`` of tile 5 kept through      ``rdr_coef_eval``   Induction proof under the tile port timing
the reset
``select_left_top`` of tile 13 kept       ``rdr_coef_eval``   Induction proof with free inputs
through the reset
========================================  ==================  ===========================================

With its ``pix_taken`` copy stuck at 1, a tile's ``pix_valid`` falls one
cycle after it rises instead of after the take. The spine gives all 16
tiles the same ``tap_last`` and reset in the same cycle, so their results
rise together. In the first cycle in which they reach the gather, all 16
tiles show them in both designs, and an armed gather takes them. The
gather is armed again only when no tile shows results, and the twelve
unmutated tiles hold theirs until the take reaches them. Both designs
therefore arm, take and write in the same cycles, whatever the spacing of
the passes, and no other logic reads ``pix_valid``.

A reset with ``rst_n`` low for exactly one cycle while the tiles held a
pass's results once told the two apart. The gather left reset one cycle
before the tiles, which register the reset once more, so it saw their
stale ``pix_valid`` and wrote the 6 PIXELS beats of that pass into the
emptied queue, from which they left after the reset. The mutant hid the
stale beats, so the unmutated design was the one that departed from the
reset rules of the interface document (section 7). The testbench run
``test=reset_pulse`` found this fault. It applies one-cycle pulses from
104 to 120 cycles after the last row beat of a pass, and it failed at
107. The gather now has its own reset register in ``rdr_reset``, which
is asserted together with the reset of the other top units and released
one cycle after it, in the same cycle as the tiles' reset. The run passes
at every offset, and the ``pix_taken`` mutant still survives, because
neither design now takes the stale results.

Without the reset of ``issue_run``, an evaluation that a reset cuts runs
on after the reset for up to ``KERNELS`` x ``PIXELS`` coefficients. They
enter only the fill bank. The last node beat of the next pass restarts
the run in both designs, and its coefficients replace the whole fill
bank 17 cycles after that beat, long before the holding bank loads after
tap 80. Without the reset of ``select_left_top``, the first stage keeps a
value whose valid the reset has cleared, so it never reaches the fill
bank, as with the data registers of section 7 that have no reset.

The two evaluator mutants are proven equivalent at the evaluator's
``coefs`` output, which is all that the rest of the tile reads, by
``tests/formal/coef_eval_mutants.sh``. The script patches a copy of
``rdr_coef_eval`` with each mutant (``tests/cases/coef_eval_*.patch``)
and runs a miter of the two copies through ``sat -tempinduct`` in Yosys.
Each miter asserts an invariant over the registers of both copies that
holds in the all-zero state and after any reset and is inductive in one
step, so the proofs are not bounded in depth. They rest on the following
assumptions.

* The clock gates are modeled as clock enables, which is what the kit's
  gate does with ``scan_en`` at 0.
* For ``issue_run`` only, ``bank_load`` rises at least 17 cycles after
  the last node beat that followed the last reset, and node sequences
  are at least 63 cycles apart. Section 3.2 gives more than 70 and 82.

The proofs take about 300 s and 190 s. The bad case
``tests/cases/coef_eval_issue_hold.patch``, whose issue counters never
advance, fails the ``issue_run`` miter, which is the one that the bad
case target runs it against.

The ``pix_taken`` mutant is proven equivalent in the same way by
``tests/formal/pix_taken_mutant.sh``, which patches copies of the spine
and the gather with ``tests/cases/spine_pix_taken_stuck.patch``. Its
miter holds an unmutated and a mutated copy of the spine, the 16 tiles
and the gather behind one ``rdr_reset``. It compares ``pass_room``,
``pass_done``, ``resp_ready``, ``write`` and ``write_entry``, which are
all that the sequencer, the parser and the output queue read of these
units. The window, tap stream, node beats, configuration, ``rst_n``,
pass starts, responses and the queue's free count are free in every
cycle, so no tile port timing is assumed. The invariant holds the
unmutated copy's tiles in lockstep, the other twelve tiles and the
gather equal in both copies, and the gather unarmed while the stuck
tiles' results differ between the copies. It holds in the all-zero state
and is inductive in one step with ``rst_n`` free, so a reset in any
cycle is covered. The proof rests on the following points.

* The tiles' clock gates are modeled as for the evaluator.
* The spine reads free result data, shared by both copies, in place of
  the tiles' ``pix_data``. The script first checks on ``rdr_tile`` that
  ``pix_taken`` reaches ``pix_valid`` but not ``pix_data``.
* The gather's simulation checks are left out, because the mutant drops
  its results before the take by design.
* The mutant's CRC, write entry and result data registers are merged into
  the original's, and the miter asserts that their next values are
  equal, because Minisat did not finish the miter with two CRC-32 trees
  in 900 s.

The proof takes about 30 s. The bad case
``tests/cases/spine_pix_taken_late_take.patch`` adds to the mutant a
gather that takes the results only in the second cycle in which all
tiles show them, which the stuck tiles never do. Its induction fails, and
a search from the zero state finds a counterexample in step 25, when the
first results reach the gather, in about 8 minutes.

11.4 Surviving mutants of the tile
----------------------------------

The mutants check of the tile runs the top-level testbench with the
mutant in all 16 tiles. Its draw left the five survivors in the
following table, besides the ``issue_run`` reset mutant that section
11.3 treats. One of them now fails a run. The other four are proven to
leave the evaluator's ``coefs``, which is all that the rest of the tile
reads, unchanged with ``PIXELS`` = 3. The proofs assume the tile port
timing of section 3.2 and, for slot 3, a hold of the node word that is
proven at the grid store. Two points of that hold rest on an argument
and not on a proof.

=============================================  ==================  ==========================================
Mutant                                         Unit                Result
=============================================  ==================  ==========================================
Bit 5 of SHIFT lost from sticky bit 10         ``rdr_weight``      Fails ``test=limits``
Slot 3 clock gate test enable stuck at 1       ``rdr_coef_eval``   Induction proof under the tile port timing
                                                                   and the node word hold
``issue_column[1]`` stuck at 0                 ``rdr_coef_eval``   Induction proof under the tile port timing
Bit 1 of the ``issue_column`` step stuck at 0  ``rdr_coef_eval``   Induction proof under the tile port timing
Bit 88 of the slot 1 nodes stuck at 1          ``rdr_coef_eval``   Induction proof under the tile port timing
=============================================  ==================  ==========================================

Without bit 5 of SHIFT in its comparison, bit 10 of the weighted sum
stops counting as a sticky bit at SHIFT 32 to 43, so a remainder whose
only sticky bit is bit 10 rounds as a tie. No run produced such a
remainder. ``test=limits`` now renders eight passes at SHIFT 34 to 41
from flat rows of 2^m, which give V = 2^(33 + m) + 2^(m + 3) with one
sticky bit at bit 3 to 10, and every result must round up to 1.

With its test enable stuck at 1, the clock gate of slot 3 loads the node
word and ``node_fy`` from the pins in every cycle. Both designs load the
same values with beat (1, 1), which is the last beat and starts the
evaluation. Slot 3 is read while the coefficients are issued and
``fraction_y`` while they pass the vertical interpolation, all within 16
cycles after the beat (``KERNELS`` x ``PIXELS`` + 4). The node word at
the pins is a delayed copy of the grid store's node register, which is
loaded in every cycle from the two grid macros. Their read data changes
only when a macro is read or written. They are read only for node beats,
four in each pass of 82 cycles, and a grid word is written only while
the sequencer is idle, because GRID is a barrier (section 5). The swap
select and ``node_fy`` are loaded only with node beats. The word at the
pins therefore stays that of beat (1, 1) until the evaluation has ended,
and the mutant changes slot 3 only while nothing reads it. A reset
clears slot 3 in both designs, and in scan shift the test enable is 1 in
both.

The evaluator reads the node columns ``k`` and ``k`` + 1 of the four
beats for a pixel, with ``k`` = ``x`` / 64 - ``gx0`` as in section 3.2,
and ``issue_column`` holds ``k``. With ``PIXELS`` = 3 the strip is 48
pixels wide, so ``x`` - 64 ``gx0`` is at most 63 + 47 = 110 and ``k`` is
0 or 1. The step after the last pixel of a tile reaches 111 and also
leaves ``k`` at 1 or below. The count is loaded as the difference of the
tile's and the strip's 64-pixel columns modulo 4, and 1024 is a multiple
of 4 x 64, so this holds for every STRIP_X, legal or not. Bit 1 of
``issue_column`` is therefore 0 in every cycle, and both column mutants
force it to the value it has. For the same reason the column ``gx0`` + 3
is never read. Beat (0, 1) carries node (``gx0`` + 3, ``gy``) in
``node_data[127:64]``, and bit 88 of slot 1 is bit 8 of its kernel 1
coefficient, which therefore never reaches ``coefs``.

The four mutants are proven by ``tests/formal/tile_mutants.sh``, which
patches a copy of ``rdr_coef_eval`` with each of them and runs a miter
of the two copies through ``sat -tempinduct`` in Yosys. The patches and
miters are listed in the following table with the run times on one
core, each including the trace described below.

========================================  ======================  =======
Patch in ``tests/cases/``                 Miter                   Time
========================================  ======================  =======
``coef_eval_slot3_test_enable.patch``     ``slot_gate_miter``     156 s
``coef_eval_issue_column_q1.patch``       ``issue_column_miter``  54 s
``coef_eval_column_step_bit1.patch``      ``issue_column_miter``  43 s
``coef_eval_slot1_node_bit88.patch``      ``issue_column_miter``  43 s
========================================  ======================  =======

Each miter asserts that ``coefs`` and every register of the two copies
agree. The slot 3 miter asserts the bottom row's stage data only behind
each stage's valid, and slot 3 and ``fraction_y`` only during the
evaluation. The column miter also asserts the bound of the column count
above. Each invariant holds in the all-zero state and after any reset
and is inductive in one step, so the proofs are not bounded in depth.
The mutant's pipeline registers that always agree are merged into the
original's, and the miter asserts that their next values are equal,
because Minisat took about 850 s for one column mutant with two
datapaths. The proofs rest on the following
assumptions at the evaluator's inputs, which are the tile pins one
register stage later.

* The clock gates are modeled as clock enables with the test enable
  ORed in, which is what the kit's gate does. ``scan_en`` is 0.
* For the column mutants, the last node beat comes at least one cycle
  after the evaluator's reset, and ``strip_x`` and ``tile_index`` are
  unchanged from the cycle before it. Section 3.2 gives the
  configuration static from ``T0`` - 2 and the beat at ``T4``, and the
  tile index is tied. No range of STRIP_X is assumed.
* For the slot 3 mutant, the fourth beat is beat (1, 1), and for 16
  cycles after it no beat follows and ``node_data`` and ``node_fy`` keep
  its values, except in cycles in which the evaluator is in reset.
  Section 3.2 gives the beat order and no beat before the next pass. The
  hold of the word is not in its table and is proven below.

The script then searches for a trace of 20 cycles from the zero state
into a state that the assumptions must leave open: a pixel in column 1,
which reads column 2, for the column miter, and the last vertical
interpolation of an evaluation for the slot 3 miter. Each is found, so
the assumptions do not exclude the evaluations that the proofs cover.

The node word hold is proven at the grid store by the same script with
``tests/formal/node_hold_check.sv`` in 10 s. It holds the sequencer and
the grid store with every input free and asserts that a node beat with
``node_tag[0]`` set is beat (1, 1) and that for the following 16 cycles
``node_valid`` is 0 and ``node_data`` and ``node_fy`` keep their values,
unless ``rst_n`` is low. The invariant ties the beats in flight and the
pending grid word to the sequencer's pass cycle. It rests on the
following points.

* The parser hands a grid word to the grid store only while the
  sequencer is idle and the pending register is free. Section 5 makes
  GRID a barrier that waits for an idle sequencer at its header. That
  the sequencer stays idle through the packet's words is argued and not
  proven: the staging register is empty at the header, and no row,
  strip start or register write can arrive inside the packet.
* The grid macros are modeled by ``tests/formal/grid_macro_model.sv``,
  with read data that takes any value in an enabled cycle and is held
  otherwise, as in the macro's model. The contents are left out.
* The spine and tile pin registers between the grid store and the
  evaluator are not in the proof. They delay the word by two cycles.
  The spine clears ``node_valid``, ``node_tag`` and ``node_fy`` with the
  top units' reset, and the tiles register that same reset once, so the
  evaluator is in reset one cycle before a cleared value reaches its
  inputs.

A trace of 40 cycles from the zero state reaches the end of the hold
window, after a strip opens and nine rows arrive.

The bad case ``tests/cases/coef_eval_column_skip.patch`` gives the mutant
copy a column count that steps by two, so ``issue_column`` reaches 2
after the first pixel whose ``fx`` is 63. Its induction fails, and a
search from the zero state finds a counterexample within 8 steps, in
which the mutant's column is 2 where the original's is 1, in about 130 s.
``make check-mutant-proof-case`` runs it.

The arguments for the three column mutants also hold for ``PIXELS`` = 4,
for which the count reaches 127 at most. A tile of 5 pixels reaches
``k`` = 2 and the column ``gx0`` + 3, and the three mutants then need a
test. The proofs were run with ``PIXELS`` = 3 only.
