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

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

scan_stitch $scan_chains $scan_chain_max $build/reports/scan_chains.txt

check_constrained $build/reports/global_check_setup.txt
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_1_global.odb
