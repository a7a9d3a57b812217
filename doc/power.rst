.. ==========================================================================
.. power.rst
.. Supply grid, bump feed and IR drop split
.. ==========================================================================

==============================
Tulle-RDR power distribution
==============================

1. Supply grid
==============

Both levels have one supply, VDD at 0.7 V at the typical corner, and one
ground, VSS. The tile ends its grid in M5 straps, which are also its
supply pins. The top carries an M8 and M9 mesh over the whole die, tiles
included, and drops onto each tile's M5 pins with via stacks wherever an
M8 strap crosses them. The M9 straps are the top's supply pins.

Each stack from M5 to M8 holds eight rows of cuts at a 0.078 um pitch,
although an M8 strap is 1.6 um wide. pdngen draws the stack's M6 and M7
pads as long as its cut rows, and M6, a horizontal layer, may stand at
most 640 nm upright (rule M6.W.2). Eight rows give a 0.6 um M6 pad and
leave 11 nm of M7 beyond the end V7 cuts (rule V7.M7.EN.1), where a full
crossing leaves none.

The grid layers of both levels are listed in the following table. A pitch
is that of one net, and VDD and VSS straps alternate.

=========  ==========  ============  ==========  ==========================================
Level      Layer       Width (um)    Pitch (um)  Use
=========  ==========  ============  ==========  ==========================================
rdr_tile   M1, M2      0.018         0.54        Followpins of the cell rows
rdr_tile   M5          0.120         5.4         Straps and supply pins, 8 a net
tulle_rdr  M1, M2      0.018         0.54        Followpins of the top's own rows
tulle_rdr  M5          0.120         5.4         Straps over the top's own cell areas
tulle_rdr  M5          0.120         2.7         Straps across the output queue macros
tulle_rdr  M8, M9      1.6           5.4         Mesh over the die, M9 straps are the pins
=========  ==========  ============  ==========  ==========================================

The kit gives M8 and M9 no resistance. The extraction rules' values of
8.4 and 8.9 ohm/um for a minimum-width wire are used instead, which is
0.34 and 0.36 ohm a square. Sign-off takes 0.401 ohm a square for both,
so its figures for the mesh run about 15% higher.

2. Feed plan
============

The chip's bumps stand above the engine, so the top is fed at bump
positions only and never along its pin straps. Bumps are taken at a 54 um
pitch with 20 um pads. The pitch is ten mesh pitches, so that every bump
meets the mesh in the same way, and the array, centred on the die, is
moved to the nearest point that lies midway between a VDD and a VSS strap
in both directions. Each pad then covers three M9 straps of its own net,
1.35, 4.05 and 6.75 um from its centre, and four crossings with M8 straps
of that net, whichever net it carries.

Centred on the die alone, every pad of the first plan (16 um pads) sat on
a VSS strap, between two VDD straps, so that a VDD bump fed four points
and a VSS bump one, and the top's VSS drop was the larger (section 5).

The bump array on the outline of run R07 (588.06 x 294.03 um) is listed
in the following table.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Pitch                            54 um in x and y
Pad                              20 x 20 um
Array                            11 columns by 6 rows
First bump centre                x = 22.68 um, y = 11.88 um
Nets                             VDD where column + row is even, else VSS
Bumps                            33 VDD and 33 VSS
Feed points                      12 a bump, 396 a net
===============================  ==========================================

A feed point is a point on an M9 strap of the bump's net that lies wholly
under the pad, where that strap crosses an M8 strap of the same net. The
current enters the mesh through those vias.

``scripts/power_sources.py`` reads the routed top's DEF and writes the
points as the ``sources`` of the ``[power]`` table in the top's sign-off
configuration, so that sign-off and the check below feed the mesh alike.

3. Drop budget
==============

The static drop limit is 3% of each rail. The drops of the two levels add
at a tile's cells, so the limit is shared between them. The shares are
listed in the following table, in millivolts at 0.7 V.

=========  ======  ==========  ============================================
Level      Share   Limit (mV)  Fed at
=========  ======  ==========  ============================================
rdr_tile   1.0%    7.0         Its own M5 pins, held ideal
tulle_rdr  2.0%    14.0        The feed points of section 2
Both       3.0%    21.0
=========  ======  ==========  ============================================

The top's share covers every node of its grid, including the tile pins,
where a tile's own drop comes on top.

4. Drop check
=============

``make check-ir-split`` runs ``scripts/ir_split.tcl`` in OpenROAD on the
tile's and then the top's routed database with its SPEF. It prints one
line for each level and net with the worst drop and where it lies, and a
line for the worst macro of each kind at the top. It fails above a
share, when a file or a figure is missing, and when ``analyze_power_grid``
reports an error. The shares are read from each level's locked limits.

Power is taken at the typical corner, whose Liberty gives the supply of
0.7 V. Every net but the clocks toggles once in ten cycles, which is the
usual vectorless rate, and every clock runs at full rate with no gating
counted. A rate propagated from the inputs instead counts each
multiplier's toggles many times over.

At the top, each of the 16 tiles draws the power of the tile's own run,
and each memory draws 1.5 mW. The memories' typical-only models charge
about 2.9 mW for the clock pin alone, so the check takes their clock pins
off the clock net in its own session and adds what the model lacks of
1.5 mW.

OpenROAD draws a macro's current at the centre of each supply pin shape,
which would carry a tile's whole current along its thin M5 straps to the
nearest via stack. Inside the tile the cell rails meet those straps every
0.54 um, so the check gives each long supply shape of a macro a tap at
that pitch in its own session. A tile then draws its current where the
top's via stacks land, with its pins held at one potential as in the
tile's own analysis.

``make check-ir-split-case`` feeds the top from bumps at three times the
pitch (162 um) and must fail the top's share on a drop figure.

5. Results
==========

The check was run on the routed tile (run R05) and on the top of run R06
after its clock tree (its ``5_cts`` database on the 24 um spine, with
estimated wire loads), because no routed top exists yet. The tile draws 9.23 mW at the stated activity. The
testbench's workload, which sign-off simulates on the routed tile, gives
it 5.58 mW. The top draws 181.0 mW, of which 147.7 mW are the tiles and
12.0 mW the memories. The figures are listed in the following table.

=========  ====  ==========  =========  ========================================
Level      Net   Worst (mV)  Share (%)  Where
=========  ====  ==========  =========  ========================================
rdr_tile   VDD   2.23        0.32       Tile's cells
rdr_tile   VSS   2.06        0.29       Tile's cells
tulle_rdr  VDD   495         70.7       Rail at y = 148.77 um, in the spine
tulle_rdr  VSS   387         55.3       Rail at y = 129.06 um, in the spine
tulle_rdr  VDD   9.35        1.34       Top's other cells
tulle_rdr  VSS   14.09       2.01       Top's other cells, spine at x = 250 um
tulle_rdr  VDD   4.45        0.64       Tile pins
tulle_rdr  VSS   4.00        0.57       Tile pins
tulle_rdr  VDD   6.93        0.99       Memory pins (output queue)
tulle_rdr  VSS   6.12        0.87       Memory pins (output queue)
=========  ====  ==========  =========  ========================================

The tile meets its share. The top fails its share on two rails by far
and in the middle of the spine by 0.09 mV. The tiles and the memories are
well inside it. VSS came closer to the limit than VDD because, on that
first feed plan, a VSS pad fed one strap of its net and a VDD pad two.

The two failing rails lie on the edges of the 2.16 um halo in which the
tiles' grid ends the top's M5 straps, the VDD rail below the north tiles
and the VSS rail above the south tiles. Cells still stand on those rows,
and their rails reach M5 only at the ends of a 215 um run of M1 and M2.
The straps must reach those rails, or the rows must hold no cells. The
top's grid now stops its straps half a halo short of a macro so that they
reach those rails (run R07), and the check has not been run again since.

With the bumps at three times the pitch, the bad case reads 33.8 mV
(4.8%) on VDD and 49.3 mV (7.0%) on VSS at the tile pins, so it fails
even without the two rails.

6. Clock gating
===============

Each tile has nine clock gates (``rdr_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_R``), whose test enable is ``scan_en``. Their registers
fall into six groups, and the remaining tile registers run on the ungated
clock. The groups of the routed tile of run R08, on which the top of run
R12 is built, are listed in the following table.

======================  =========  =====  ==========================================
Group                   Registers  Gates  Enable
======================  =========  =====  ==========================================
MAC products            240        1      ``tap_valid`` at the tile pins
MAC accumulators        348        1      Product register valid
Holding bank            336        1      Last tap of a pass, one cycle a pass
Node store              518        4      Node beat of the slot's tag
Coefficient fill bank   192        1      Evaluator output valid, 12 cycles a pass
Coefficient bank        192        1      Last tap of a pass, one cycle a pass
Not gated               734        --     Pin registers, evaluator and weighting
                                          pipelines, controls
Tile                    2,560      9
======================  =========  =====  ==========================================

The 734 ungated registers are the pin registers (234, of which 128 hold
the node beat), the weighting pipeline (about 270) and the evaluator's
interpolation pipeline (about 230).

6.1 Gated share
---------------

The gated share is the number of register cycles in which a register's
gated clock stays off, summed over every tile register, divided by the
registers times the cycles. It is measured on the RTL by a counter bound
to every gate of all 16 tiles, which counts the rising edges of the gated
clock. The register counts come from the routed tile netlist. The
testbench run ``stall`` holds ``rnd_ready`` low over the workload's strip
and marks a stalled window of 16,000 cycles, which starts 3,000 cycles
after the last row, when the output queue is full and no pass runs.

The measured shares are listed in the following table. The workload
column covers the whole run of 7,238 cycles, memory loads included, as
sign-off's power check does.

======================  ========  ===============
Group                   Workload  Stalled window
======================  ========  ===============
MAC products            19.3%     100.0%
MAC accumulators        19.3%     100.0%
Holding bank            98.9%     100.0%
Node store              98.9%     100.0%
Coefficient fill bank   87.9%     100.0%
Coefficient bank        98.9%     100.0%
Not gated               0%        0%
Tile                    51.4%     71.3%
======================  ========  ===============

Every gate of every tile stays closed in every cycle of the stalled
window, so no enable is active during a stall. The tile's share in a
stall is therefore the gated registers' fraction, 1,826 of 2,560.
``make check-stall`` holds the RTL to this. It runs the stall test with
``scripts/sim/stall_gate_check.sv``, which fails the run when the enable
or test enable of any of the 144 gates is 1 at a clock edge in the
window, and ``make check-stall-case`` shows it failing a tile whose
product gate is held open.

6.2 Power in a stall
--------------------

Power is taken at TT from gate-level activity. The testbench runs with
tile 0 taken from the routed tile netlist and the other tiles in RTL, and
again with the routed top netlist of run R12 and all tiles in RTL. Both
pass every check. Every net of each netlist is annotated from its VCD
with its toggle density and duty, over the whole run for the workload
and over the stalled window for the stall, so no net is left at a default
rate. No clock is defined in the power session, so that gated clock nets
keep their simulated rate, and the SPEF of each routed level is read.
Ports take the drivers and loads of the sign-off configurations. As in
sign-off, each tile counts with the power of tile 0 and each memory with
its Liberty power plus 1.5 mW.

The rows with the gates forced open set every pin below each gate, the
clock buffers and register clock pins included, to the activity of the
gate's clock input and leave all data activity as simulated. They stand
for the same registers on a free-running clock with their data held, and
are estimates. The tile's power is listed in the following table, in mW
for one tile.

=========================  =====  ==========  ===========  =========  =====  =======
Case                       Total  Clock tree  Below gates  Registers  Other  Leakage
=========================  =====  ==========  ===========  =========  =====  =======
Workload                   5.661  0.992       0.390        1.970      2.699  0.072
Workload, gates open       8.632  2.347       1.734        3.574      2.711  0.071
Stall                      1.672  0.600       0.002        0.985      0.087  0.092
Stall, gates open          5.766  2.348       1.734        3.318      0.100  0.091
=========================  =====  ==========  ===========  =========  =====  =======

The clock tree column holds the buffers, inverters and gates from the
clock pin to the registers, and the below-gates column the part of them
behind the gates. Registers hold every flop's own power. Leakage is
included in the other columns and given again on its own.

The engine's power is listed in the following table, in mW. The memory
figures rest on the typical-only FakeRAM models, which charge every
clock edge whatever the enable, so they are estimates.

=========================  =========  ========  ======  =====
Case                       Top cells  Memories  Tiles   Total
=========================  =========  ========  ======  =====
Workload                   24.56      41.60     90.57   156.7
Workload, gates open       24.56      41.60     138.12  204.3
Stall                      21.24      41.59     26.75   89.6
Stall, gates open          21.24      41.59     92.25   155.1
=========================  =========  ========  ======  =====

The workload total equals sign-off's power figure of run R12 (156.8 mW),
and the tile's workload figure is within 0.1% of the tile's own sign-off
figure on the same database (5.657 mW).

6.3 Against the plan
--------------------

The specification (section 7) has the gates stop the MAC array, the
holding bank, the node store and the coefficient banks while they have
no work, so that a stalled tile would draw little more than leakage and
its clock tree. In a stall the gates cut the tile from 5.77 mW to
1.67 mW, a saving of 4.09 mW or 71%. The remainder is made up as follows:

* The registers take 0.985 mW (59%), nearly all of it at the clock pins
  of the 734 ungated registers, which are clocked in every cycle.
* The tree above the gates, from the clock pin to the gates and to the
  ungated registers, runs in every cycle and takes 0.60 mW (36%).
* The other logic takes 0.09 mW (5%), most of it leakage.

The enables are not the cause, since every gate is closed throughout the
stalled window. Clock gates on the pin registers of the node beat (on
``node_valid`` at the tile input) and of the taps and window (on
``tap_valid``), and on the weighting and evaluator pipelines (on their
own valid bits), would remove most of the registers' share, up to about
15 mW over 16 tiles. That is an RTL change and has not been made.

For the whole engine a stall still draws 89.6 mW, 57% of the workload,
because the top has no clock gates. Its own cells take 21.2 mW in a
stall, the two pass-through bus stages among them, which must keep
running, and the memory models take 41.6 mW whatever the traffic.

6.4 Reproduction
----------------

``make clock-gating`` runs ``scripts/clock_gating.sh`` on the routed
tile and top in the build folder and writes the tables above to
``build/clock_gating`` (``shares_workload.txt``, ``shares_stall.txt``,
``summary.txt``). It builds three Verilator benches and takes about
25 minutes at two threads and 1 GB of memory. It fails when a bench does
not pass, a window is missing or more than 1% of a netlist's nets have no
simulated activity. Glitches are not counted, because the gate-level simulation
has no cell delays. The scan shift mode was not analyzed.
