# ============================================================================
# config.tcl
# Flow settings of the tulle_rdr top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top             tulle_rdr
set rtl_files {
  rtl/rdr_pkg.sv
  rtl/rdr_sram_64x256.sv
  rtl/rdr_sram_256x64.sv
  rtl/rdr_sram_128x64_1r1w.sv
  rtl/rdr_reset.sv
  rtl/rdr_bus_stage.sv
  rtl/rdr_parser.sv
  rtl/rdr_regs.sv
  rtl/rdr_sequencer.sv
  rtl/rdr_row_buffer.sv
  rtl/rdr_aligner.sv
  rtl/rdr_kernel_store.sv
  rtl/rdr_grid_store.sv
  rtl/rdr_spine.sv
  rtl/rdr_crc32.sv
  rtl/rdr_gather.sv
  rtl/rdr_out_fifo.sv
  rtl/rdr_clock_gate.sv
  rtl/rdr_mac_array.sv
  rtl/rdr_coef_eval.sv
  rtl/rdr_weight.sv
  rtl/rdr_tile.sv
  rtl/tulle_rdr.sv
}
set black_boxes     {rdr_tile}

set kit_views       $::env(FLOW_HOME)/platforms/asap7
# The top is built on the tile's committed hand-off views, so that it can
# start while the tile is rebuilt; sign-off compares them with the views
# that the tile's rebuild writes ([[rebuilt]] of the tile).
set tile_views      views/rdr_tile
set macro_lefs [list \
  $kit_views/lef/fakeram7_64x256.lef \
  $kit_views/lef/fakeram_256x64.lef \
  $kit_views/lef/fakeregfile_128x64.lef \
  $tile_views/rdr_tile.lef]
# The SRAM views are typical only and serve every corner. The tile views are
# those of the routed tile, one Liberty file a corner.
set macro_libs [list \
  $kit_views/lib/NLDM/fakeram7_64x256.lib \
  $kit_views/lib/NLDM/fakeram_256x64.lib \
  $kit_views/lib/NLDM/fakeregfile_128x64.lib \
  $tile_views/rdr_tile_CORNER.lib]

set func_sdc        constraints/tulle_rdr.func.sdc
set shift_sdc       constraints/tulle_rdr.shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_vts       {L}
set place_vts       {L R SL}
set slvt_max_share  0.28
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set synth_options   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set die_aspect        2.0
set core_margin       1.08
set tile_channel      4.32
set macro_halo        2.16
set column_min_width  10.8
set region_utilization 0.50
set spine_min_height  40.0

# Instances whose registers size the aligner band and the west column
set aligner_instance  u_aligner
set parser_instance   u_parser

# Row buffer memories north of the spine, by the index in their name
set row_buffers_north {0 1}

# One repeater per bus bit, in a band where the centre column crosses
# the spine
set bus_repeater      BUFx4_ASAP7_75t_L

set pin_layer_vertical   M7
set pin_layer_horizontal M4
set pin_depth            0.288
set bus_pin_step         3
set side_pin_step        4
set tap_distance         25

set min_routing       M2
set min_clock_routing M4
set max_routing       M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_layer      M9
set mesh_width        1.6
set mesh_spacing      0.4
set mesh_pitch        5.4
set strap_m5_width    0.12
set strap_m5_pitch    5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
set place_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set repair_max_utilization 75
set setup_margin_ps  0

# Slew and capacitance margins of every repair before routing, in percent
# of the limits. Routing left 699 slew misses after repair to the limits
# (run R10).
set repair_slew_margin 20
set repair_cap_margin  20

# Longest wire that a repair before routing leaves unbuffered, in um. On
# the routed top of run R11, BUFx3 drivers of 104 and 153 um wires read
# 346 and 395 ps of slew at SS against 320, though the estimates at global
# routing had passed them with the 20% margin above.
set repair_max_wire_um 100

# The top's own chains run in from the west pins and back.
set scan_chains      17
set scan_chain_max   450
set scan_edge        west
set scan_ports       {scan_in scan_out}

# Bus stage flops and their inverters fill their rows to this share, so
# that each flop stands within a few sites of its pin and its port and
# hold buffers find room beside it.
set bus_stage_density 0.45

# Stage 1's polarity inverter drives the north half of the bus wire, about
# 143 um, to the spine repeater. INVx2 there would reach about 245 ps of
# slew at SS on M5, INVx4 about 160 ps.
set bus_driver        INVx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock pin is on the west edge at mid height, and the farthest sinks
# are about 550 um east of it. The trunk runs on M5 as in the tile. The
# tile clock pins get a trunk of their own (clock_trunk.tcl) and are
# balanced with the tile's own insertion delay from its Liberty. The SRAM
# clock pins would join the tree builder's macro tree and be clocked well
# ahead of the flops around them, so pre_cts.tcl takes them off the clock
# net and post_cts.tcl hangs each on the register tree's nearest leaf net.
set clock_wire_layer        M5

# Own trunk: from the clock pin along the spine centre line to a hub at
# the die centre, then one branch to a tap at the sink centroid of each
# region (west and east columns, the two spine arms with their tiles, the
# centre column north of, in and south of the spine). The tree builder
# grows one tree under each tap, and taps earlier than the latest by more
# than the tolerance get delay buffers ahead of them.
set clock_trunk_buffer      BUFx16f_ASAP7_75t_L
set clock_trunk_spacing     80.0
set clock_tap_buffer        BUFx16f_ASAP7_75t_L
set clock_balance_buffer    BUFx4_ASAP7_75t_L
set clock_balance_step_ps   27.0
set clock_balance_tolerance_ps 8.0
set clock_balance_rounds    5

# Registers that get a tap of their own wherever they stand, and taps set
# earlier than the rest. An input port's hold check counts from the mean
# arrival with no delay outside, so the registers that capture the bus
# and the mask stream come early, within the port skew limit (47 ps):
# with the reference register's clock early and the capturing one late,
# an input's hold at FF missed by about 40 ps with the taps balanced, and
# hold repair buffers the rest. The mask stream registers share the west
# tap with the parser. The bus input tap was set 35 ps early in run R12,
# and sign-off read its registers 53 ps before the mean of all registers
# at SS (the port skew limit is 47): the bus regions come out 11 to 19 ps
# earlier against the rest after routing than the tree's estimates give.
# At 15 ps they are meant about 30 ps early at sign-off.
set clock_named_regions     {bus_in {bus_mid_*} bus_out {bus_out_*}}
set clock_tap_offsets       {bus_in -15.0 west -30.0}

# Registers on port paths (a port in their fan-in or fan-out, the scan
# chains' ends among them) must sit within the port skew limit of the
# mean register arrival. One whose slow-corner estimate after the tree
# lies later than the mean by more than this moves from its leaf net to
# the clock net nearby whose arrival is nearest the mean, of the same
# clock gate and polarity (port_registers.tcl). In run R12 two
# chain ends on one slow leaf read 61 and 73 ps after the mean at SS.
set clock_port_register_late_ps 25.0

# Farthest driver, centre to centre and Manhattan, of a clock net that a
# late port register may move to. A leaf buffer's registers stand within
# the cluster diameter of it (15 um), so a net within 30 um keeps the
# clock slew of a leaf. In run R13 the two registers on the far end of a
# branch net read 134.6 ps of clock slew at TT.
set clock_port_register_reach_um 30.0

# Most sinks that a clock net may hold after taking late port registers:
# the tree's clusters hold up to 20 registers, and four more keep a
# leaf's load and slew near the others'.
set clock_port_register_net_sinks 24

# Farthest that a register may stand from its leaf driver, centre to
# centre and Manhattan, after the tree (post_cts.tcl): the cluster
# diameter is 15 um, and in run R16 a register 42.9 um from its BUFx8
# leaf read 67.7 ps of clock slew at TT against 60.
set clock_leaf_reach_um 30.0
set clock_leaf_driver   BUFx4_ASAP7_75t_L

# SRAM clock pins hang on the net this many levels above the leaves
# nearest to them, never above their region's tap net (post_cts.tcl): the
# memories' inputs need 50 ps of hold. One level above, as up to run R17,
# put each memory's own driver, with its 25 fF pin and the wire from the
# branch net, about a leaf buffer's delay behind that net, so that the
# memories were clocked with or after the registers that feed them: at
# the tree stage of R17's placement a grid store memory's clock pin read
# 411.0 ps at FF against 346.8 ps at its data register, and hold repair
# put 823.5 buffers on the memories' inputs and 380.7 on the row buffer
# staging registers' inputs. On the tap net (four levels reach it in
# every region) the same stage put 30.5 and 29.0 there, of 1,705 in all
# against 2,922. The memories' input paths kept at least 211 ps of setup
# slack at SS after that repair, and their outputs leave the clock pin
# 218 ps after the edge, so an earlier memory clock takes no path near
# its limit.
set sram_clock_above_leaf   4
set sram_clock_driver       BUFx8_ASAP7_75t_L
set cts_root_buffer         BUFx12_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size        20
set cts_cluster_diameter    15

# Each tile clock pin has a driver of its own at the pin, fed from the
# tile trunk.
set tile_clock_driver       BUFx8_ASAP7_75t_L

# As in the tile: flat timing reads hold a few ps worse than the top alone.
set hold_margin_ps          6

# Delay cells that hold repair alone may use (sram_hold.tcl)
set hold_delay_cells        {HB*xp67_ASAP7_75t_R}

# Hold uncertainty that the flow's hold repairs see at the SRAM clock pins
# (sram_hold.tcl): the specification's 8 ps and 10 ps more, since the
# routed SRAM clock wires read about 10 ps later than their estimates.
set sram_hold_uncertainty_ps 18

# Hold uncertainty that the flow's hold repairs see at the registers that
# capture tile outputs (sram_hold.tcl): the specification's 8 ps and 6 ps
# more, for the about 6 ps that routing took from these paths in run R13.
# Runs R13 and R14 added 6 ps more for the tile views' clock to output
# arcs at FF, which lay up to 11 ps above the tile's early clock arrival;
# the views now hold the early arrival at TT and FF (final_views.tcl).
# Run R18 (SRAM clocks on the tap nets) read -7.5 ps at FF after routing
# at the 29 gather registers behind tile 5's outputs, which global
# routing's estimates had left at +15.7 ps: the tile's clock pin arrived
# 12.7 ps earlier once routed (its own trunk) and the registers' leaf
# 10.6 ps later (the spine east tree), 23.3 ps in all, and the paths
# hold no cell for the eco's swaps to slow. The repairs therefore see
# 30 ps here, the specification's 8 ps and 22 ps more.
set tile_capture_hold_uncertainty_ps 30

# Hold uncertainty that the flow's hold repairs see at the registers that
# capture the scan inputs and the reset input (sram_hold.tcl): the
# specification's 8 ps and 16 ps more, for the about 16 ps that legalization
# and routing took from scan_in[13]'s path after its repair in run R16.
# The repairs count an input's budget from this session's reference
# register; sign-off's at FF clocked 13.1 ps earlier in run R18, whose
# eco read +9.2 ps of hold from rst_n to tile_rst_n[14] in the session
# and -3.9 ps by sign-off's reference, with no cell left on the path
# that a swap could slow. The repairs therefore see 40 ps here: 8 ps,
# 16 ps for routing and 16 ps for the reference register.
set port_capture_hold_ports {scan_in* rst_n}
set port_capture_hold_uncertainty_ps 40

# How much earlier than their budget's minimum delay the flow's hold
# repairs count the single-cycle stream inputs (sram_hold.tcl): flat
# timing's port reference, whose early arrival at FF lay about 22 ps before
# this session's in run R18 (flat timing -5.0 ps, sign-off +6.0 ps at
# rnd_ready; sign-off's own lay 10.8 ps before this session's). The
# repairs' hold margin then stands on top, as for every path.
set port_stream_hold_ports {msk_data* msk_first msk_valid rnd_ready}
set port_stream_hold_advance_ps 22

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set route_adjustments       {M2 0.4 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

# Slew estimate after global routing above which a tile input pin gets a
# buffer of its own beside it (tile_pin_buffers.tcl). The tile views
# limit the pins to 100 ps; routing took pins that the repair had left
# under 80 ps to 125 ps in run R12, about 1.6 times, so 55 ps leaves room
# for that.
set tile_pin_slew_target_ps 55.0
set tile_pin_buffer         BUFx4_ASAP7_75t_L

# Reach of the late port registers' move after global routing
# (port_registers.tcl), wider than after the tree: in the first run with
# the reach bound, two chain ends on a leaf of their own near the west
# edge read 46 ps after the mean at global routing against the limit of
# 47, and the nearest leaves that came early enough stood about 60 um
# away. 60 um of clock wire adds about 12 fF to a BUFx8 leaf.
set clock_port_register_reach_grt_um 70.0

# Nets of more sinks than this are split after global routing
# (global_route.tcl, fan-out split), each buffer taking at most
# fanout_split_group sinks, where the net's worst setup slack on the
# estimates leaves fanout_split_setup_room_ps for the buffer's delay
# (about 15 ps at SS) and the repairs' margin. Run R14's 62-sink net
# routed within the slew limit and R15's of 73 to 114 sinks did not.
set fanout_split_max            48
set fanout_split_group          32
set fanout_split_setup_room_ps  30
set fanout_split_buffer         BUFx4f_ASAP7_75t_L


# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_iterations        64

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Setup target of the threshold voltage swaps on the routed level, and
# the most paths that they take on
set eco_setup_target_ps     3
set eco_rounds              400

# Hold target of the swaps to R at FF, the most paths that they take on,
# and the SS setup slack that a cell must keep to be slowed
set eco_hold_target_ps      2
set eco_hold_rounds         400
set eco_hold_setup_room_ps  20

# The single-cycle stream inputs (port_stream_hold_ports) are judged once
# more in the eco, against references this much later in setup at SS and
# earlier in hold at FF than sign-off's, for flat timing, whose port
# reference is the register nearest the mean of all the block's
# registers: its early arrival at FF lay 11 ps before sign-off's in run
# R18 (flat -5.0 ps of hold at rnd_ready, sign-off +6.0 ps), and its late
# arrival at SS 5.9 ps after sign-off's in run R19's first start (flat
# -2.5 ps of setup at msk_data[126], sign-off +3.4 ps). Which register is
# nearest the mean changes from one layout to the next, so the offsets
# stand above both.
set eco_stream_setup_offset_ps 10
set eco_stream_hold_offset_ps  12

# Slew at SS above which the eco moves a pin's driver to SL. Sign-off
# read 320.3 ps at a pin that the eco's own extraction left under 300 ps
# (run R13), so the limit stands well under the library's 320 ps.
set eco_slew_limit_ps       250

# Slew at SS above which the eco strengthens the driver of a tile input,
# whose views take setup at 100 ps: sign-off read 101.9 ps at one tile
# input of run R14. Flat timing reads a tile input's slew up to about 15%
# above the view-based figure, since the tile's own wire behind the pin
# is not a lumped load (run R15: 103.4 ps flat at
# gen_tile[10].u_tile/tap_coef[44], held to 90 ps on the view).
set eco_tile_pin_slew_ps    80

# Slew at SS above which the eco moves the leaf driver of a register's
# clock pin to SL. Sign-off holds register clock pins to 60 ps at TT; in
# run R18 it read 60.574 ps at TT at tile_win_pixels[318], which the eco's
# session read at 72.6 ps at SS, while every other register clock pin
# read 56.9 ps or less there.
set eco_clock_slew_limit_ps 65

# Slew at SS or FF above which the eco route stage gives a net's far
# loads a buffer of their own (eco_route.tcl): those whose slew exceeds
# eco_route_split_ps move behind an eco_route_buffer at their centroid.
# Sign-off read 334.0 ps at FF at 16 loads of one net in run R21, whose
# SL driver switches at 31 ps: the wire's resistance sets that slew, and
# no swap mends it.
set eco_route_slew_ps       290
set eco_route_split_ps      200
set eco_route_buffer        BUFx4f_ASAP7_75t_SL

set fill_cells              {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Layouts merged into the GDS beside the kit's cells. The fake SRAMs have
# no layout in the kit and stay empty cells of their LEF size.
set block_gds               {build/rdr_tile/6_final.gds}
set gds_allow_empty         {fake.*}
