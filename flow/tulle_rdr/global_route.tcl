# ============================================================================
# global_route.tcl
# Top global routing and incremental repair
# ============================================================================

source flow/common/corners.tcl
source flow/tulle_rdr/sram_hold.tcl

read_db $build/5_cts.odb
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use

set reports $build/reports

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary grt $reports/timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs on the full route's estimates, and the router then reroutes
# only the nets that legalization moved or repair made. A second full
# route after repair left 1,001 nets without some of their pins
# (EST-0026) and read 49 ps worse than the repair's own estimate (run
# R10). Repair inside the incremental window stopped once with GRT-0229
# and crawled through hold repair another time, so the window spans the
# legalization only.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_um
global_route -start_incremental
set clock_port_register_reach_um $clock_port_register_reach_grt_um
source flow/tulle_rdr/port_registers.tcl
source flow/tulle_rdr/tile_pin_buffers.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 1
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEFs hold no antenna rules and its library no diode, so the
# check finds nothing to count. It runs to keep the stage honest when a
# kit with rules is used.
check_antennas -report_file $reports/grt_antenna.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_placement -verbose
check_constrained $reports/grt_check_setup.txt
timing_summary grt_rep $reports/timing.txt

report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

set handle [open $reports/grt.txt w]
puts $handle [format "%-22s %12d" cells [cell_count]]
puts $handle [format "%-22s %12.1f" "cell area (um2)" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "%-22s %12.1f" "utilization (%)" [expr {100.0 * [rsz::utilization]}]]
close $handle
puts [exec cat $reports/grt.txt $reports/timing.txt]

write_db $build/6_1_grt.odb
