# ============================================================================
# cts.tcl
# Top clock tree on a trunk of taps, and repair
# ============================================================================

source flow/common/corners.tcl
source flow/tulle_rdr/sram_hold.tcl

read_db $build/4_place.odb
set ::free_scan_enable 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use

set reports $build/reports
file delete $reports/timing.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

source flow/tulle_rdr/pre_cts.tcl

# pre_cts.tcl has built the trunk and listed its tap nets, and the tree
# builder grows one tree under each tap.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $::clock_tap_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

source flow/tulle_rdr/post_cts.tcl

# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc_strict $func_sdc
estimate_parasitics -placement
source flow/tulle_rdr/balance_taps.tcl

# The reference register of the port budgets moves with the balance.
read_sdc_strict $func_sdc
estimate_parasitics -placement
source flow/tulle_rdr/port_registers.tcl
estimate_parasitics -placement
timing_summary tree $reports/timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_um
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 1
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 0

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 1
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_constrained $reports/cts_check_setup.txt
timing_summary cts $reports/timing.txt

report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency -scenes SS > $reports/cts_latency.txt
report_clock_latency -scenes FF >> $reports/cts_latency.txt

set handle [open $reports/cts.txt w]
puts $handle [format "%-22s %12d" cells [cell_count]]
puts $handle [format "%-22s %12.1f" "cell area (um2)" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "%-22s %12.1f" "utilization (%)" [expr {100.0 * [rsz::utilization]}]]
close $handle
puts [exec cat $reports/cts.txt $reports/timing.txt $reports/cts_latency.txt]

write_db $build/5_cts.odb
