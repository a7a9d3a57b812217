# ============================================================================
# rdr_tile.shift.sdc
# Scan shift constraints of the tile
# ============================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high in shift mode.
set_case_analysis 1 [get_ports scan_en]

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

# The top budgets 40% of the shift period outside the tile.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0   $outputs
