# ============================================================================
# floorplan.tcl
# Scan replacement, outline, pins and tap cells
# ============================================================================

source flow/common/setup.tcl
source scripts/scan.tcl

read_verilog $build/1_synth.v
link_design $top

# The flow leaves scan_en free, so that shift paths are repaired as well.
set ::free_scan_enable 1
read_sdc_strict $func_sdc

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Flops are swapped before the core is sized, so that the starting
# utilization counts the scan flops.
set scan_flops [scan_swap]

# ----------------------------------------------------------------------------
# Outline, tracks, macros and pins
# ----------------------------------------------------------------------------

source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_[lindex $synth_vts 0]
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -endcap_master $tap_master -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
check_macros

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    fail "port [$bterm getName] is not placed"
  }
}

check_constrained $build/reports/floorplan_check_setup.txt */SI

# ----------------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------------

set handle [open $build/reports/floorplan.txt w]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $handle [format "%-16s %10.3f x %.3f um" die \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $handle [format "%-16s %10.3f x %.3f um" core \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $handle [format "%-16s %10d" cells [cell_count]]
puts $handle [format "%-16s %10d" "scan flops" $scan_flops]
close $handle
report_design_area

write_db $build/2_floorplan.odb
