# ============================================================================
# place.tcl
# Top port buffers, repair with margins, detailed placement
# ============================================================================

source flow/common/setup.tcl

read_db $build/4_1_global.odb
set ::free_scan_enable 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair keeps slew and capacitance a margin under their limits, because
# routed wires come out longer than the placement estimate.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_um
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Legalization costs about 10 ps, so repair runs once more on the legal
# placement and only its few moved cells are legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_constrained $build/reports/place_check_setup.txt

set reports $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set flavour [lindex [split $master _] end]
  dict incr counts $flavour
}
set cells [cell_count]
set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]

set handle [open $reports/place.txt w]
puts $handle [format "%-22s %12d" cells $cells]
dict for {flavour count} $counts {
  puts $handle [format "%-22s %12d  %5.1f %%" "flavour $flavour" $count [expr {100.0 * $count / $cells}]]
}
puts $handle [format "%-22s %12.1f" "cell area (um2)" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "%-22s %12.1f" "utilization (%)" [expr {100.0 * [rsz::utilization]}]]
puts $handle [format "%-22s %12.1f" "worst slack (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-22s %12.1f" "total neg. slack (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
puts [exec cat $reports/place.txt]

write_db $build/4_place.odb
