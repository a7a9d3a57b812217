# ============================================================================
# tulle_rdr.func.sdc
# Top level constraints, functional mode
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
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

# Scan enable is held low in functional mode. The implementation flow sets
# free_scan_enable to leave it unconstrained, so that repair also sees the
# shift paths. It then times scan_en over ten cycles, as the tile does,
# because scan_en changes only between shift and capture.
if {![info exists ::free_scan_enable] || !$::free_scan_enable} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Scan ports carry no functional data. Each scan_in port feeds only the SI
# pin of its chain's first flop, and each scan_out port is driven only by
# its chain's last flop (the floorplan check's scan port rule confirms
# both on the placed netlist), so with scan_en at 0 no flop captures
# scan_in and nothing reads
# scan_out. The tile timing models keep their scan_in arcs whatever
# scan_en holds, so these paths get ten cycles here rather than a cut,
# which would leave the tile pins unconstrained. The shift constraints
# time them in full.
set_multicycle_path -setup 10 -from [get_ports scan_in*]
set_multicycle_path -hold 9 -from [get_ports scan_in*]
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]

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

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing models are written with ideal inputs, because the level above
# times its own driver into every arc.
if {![info exists ::ideal_input_drive] || !$::ideal_input_drive} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [concat $msk_inputs $rnd_inputs $bus_inputs $control_inputs]
}

set_load 4  [all_outputs]
set_load 10 $bus_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, so each
# interface delay is referenced to a register near that mean once the
# clock tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Mask stream
set_input_delay  {*}$outside -max 423 $msk_inputs
set_input_delay  {*}$outside -min 0   $msk_inputs
set_output_delay {*}$outside -max 423 $msk_outputs
set_output_delay {*}$outside -min 0   $msk_outputs

# Render stream
set_input_delay  {*}$outside -max 376 $rnd_inputs
set_input_delay  {*}$outside -min 0   $rnd_inputs
set_output_delay {*}$outside -max 376 $rnd_outputs
set_output_delay {*}$outside -min 0   $rnd_outputs

# Pass-through bus
set_input_delay  {*}$outside -max 470 $bus_inputs
set_input_delay  {*}$outside -min 0   $bus_inputs
set_output_delay {*}$outside -max 470 $bus_outputs
set_output_delay {*}$outside -min 0   $bus_outputs

# Reset and scan
set_input_delay  {*}$outside -max 470 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 470 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs
