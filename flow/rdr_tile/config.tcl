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
