# ============================================================================
# tulle_rdr.shift.sdc
# Top level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM and register file views are typical only, so they carry a wider
# derate to stand in for the missing slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high for the whole shift, which also keeps every
# tile clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set msk_inputs      [get_ports {msk_data* msk_first msk_valid}]
set msk_outputs     [get_ports {msk_ready}]
set rnd_inputs      [get_ports {rnd_ready}]
set rnd_outputs     [get_ports {rnd_data* rnd_kind* rnd_last rnd_valid}]
set bus_inputs      [get_ports {bus_in_data* bus_in_valid}]
set bus_outputs     [get_ports {bus_out_data* bus_out_valid}]
set control_inputs  [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports {scan_out*}]
set data_inputs     [concat $msk_inputs $rnd_inputs $bus_inputs $control_inputs]
set data_outputs    [concat $msk_outputs $rnd_outputs $bus_outputs $control_outputs]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

set_load 4  [all_outputs]
set_load 10 $bus_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port takes 40% of the shift period, counted from the mean clock
# arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs
