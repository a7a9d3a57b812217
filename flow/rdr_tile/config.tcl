# ============================================================================
# config.tcl
# Flow settings of the rdr_tile level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set top             rdr_tile
set rtl_files {
  rtl/rdr_pkg.sv
  rtl/rdr_clock_gate.sv
  rtl/rdr_mac_array.sv
  rtl/rdr_coef_eval.sv
  rtl/rdr_weight.sv
  rtl/rdr_tile.sv
}
set black_boxes     {}
set macro_lefs      {}
set macro_libs      {}

set func_sdc        constraints/rdr_tile.func.sdc
set shift_sdc       constraints/rdr_tile.shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis maps to LVT alone. Repair may swap critical cells to SLVT
# later, which keeps the SLVT share small and visible.
set synth_vts       {L}
set place_vts       {L R SL}
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}
set synth_options   {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_utilization 0.58

# The top stands two rows of eight tiles either side of the spine, between
# columns and channels of a fixed width, and must stay 2:1.
set top_aspect       2.0
set top_fixed_width  182.0
set top_fixed_height 24.0

set core_margin      {1.08 1.08 1.08 1.08}
set pin_layer        M5
set pin_depth        0.288
set pin_track_step   2
# The abstract for the top opens each pin in the pin layer's obstruction,
# one spacing (24 nm on M5) either side, so that the top runs onto the pins
# along M5 (scripts/lef_pin_access.py).
set abstract_pin_access {M5 0.024}
set tap_distance     25

set min_routing       M2
set min_clock_routing M4
set max_routing       M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_layer     M5
set strap_width      0.120
set strap_spacing    0.072
set strap_pitch      5.4
set strap_offset     1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.64
set place_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set repair_max_utilization 75

# Repair aims 15 ps past zero, because legalization takes about 10 ps back.
set setup_margin_ps  15

set scan_chains      7
set scan_chain_max   450

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock pin sits on the bottom edge at x = 16.4 um, and the farthest
# flop is about 125 um above it. A BUFx12 root drives a trunk up the tall
# tile on M5, whose resistance is a third of the platform's clock estimate,
# and BUFx4 and BUFx8 leaves serve clusters of about 20 flops within 15 um.
# Levels are balanced, because 9 ICGx1 gates each start a branch of 130 to
# 350 flops beside the free clock. The gates therefore take the clock about
# 120 ps ahead of the flops, and their enable paths lose that much.
set clock_wire_layer        M5
set cts_root_buffer         BUFx12_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size        20
set cts_cluster_diameter    15

# Hold is repaired 10 ps past zero, because flat timing across the two
# levels read hold inside the tile 6.6 ps worse than the tile alone (run
# R05's tile under the R06 top), and the routed tile kept only 2.6 ps of
# the 6 ps margin it was repaired to.
set hold_margin_ps          10

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks that the global router holds back for the
# detailed router's vias and pin access
set route_adjustments       {M2 0.4 M3 0.3 M4 0.25 M5 0.25}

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
set eco_rounds              50

# Decaps come first, so that the gaps take capacitance where they can.
set fill_cells              {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
