# ============================================================================
# global_place.tcl
# Timing-driven global placement and scan stitching
# ============================================================================

source flow/common/setup.tcl
source scripts/scan.tcl

read_db $build/3_pdn.odb
set ::free_scan_enable 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A level may place cells of its own before global placement and edit the
# placed netlist after it, in pre_global.tcl and post_global.tcl.
if {[file exists flow/$level/pre_global.tcl]} {
  source flow/$level/pre_global.tcl
}

global_placement -timing_driven -density $place_density

if {[file exists flow/$level/post_global.tcl]} {
  source flow/$level/post_global.tcl
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains start and end at the bottom edge unless the level names another.
if {![info exists scan_edge]} {
  set scan_edge bottom
}
if {![info exists scan_ports]} {
  set scan_ports {scan_in scan_out}
}
scan_stitch $scan_chains $scan_chain_max $scan_edge $scan_ports $build/reports/scan_chains.txt

check_constrained $build/reports/global_check_setup.txt
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_1_global.odb
