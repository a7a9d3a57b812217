# ============================================================================
# rdr_tile.func.sdc
# Functional mode constraints of the tile
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low in functional mode.
if {![info exists ::free_scan_enable]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that shift paths are repaired in the
  # same run. It then times scan_en over ten cycles, as in shift mode,
  # because scan_en changes only between shift and capture.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Timing models are written without a driving cell, because the top times
# its own driver into every arc.
if {![info exists ::ideal_input_drive]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $outputs

# Each port is one end of a spine hop. Both sides get 450 ps of the period.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 450 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0   $outputs
