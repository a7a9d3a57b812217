# ============================================================================
# route.tcl
# Detailed routing on the global route guides
# ============================================================================

source flow/common/setup.tcl

read_db $build/6_1_grt.odb

set reports $build/reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/route_antenna.txt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}
set handle [open $reports/route.txt w]
puts $handle [format "%-22s %12d" "DRC violations" $violations]
close $handle
puts [exec cat $reports/route.txt]

write_db $build/6_route.odb
