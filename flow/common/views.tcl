# ============================================================================
# views.tcl
# Abstract and timing model of the placed level
# ============================================================================

source flow/common/setup.tcl

read_db $build/4_place.odb

# The model keeps the scan arcs, so scan_en stays free, and it is written
# without a driving cell, which the level above times itself.
set ::free_scan_enable  1
set ::ideal_input_drive 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
estimate_parasitics -placement

set views $build/views
file mkdir $views
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Corner-free views come from the slow session alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  if {[info exists abstract_pin_access]} {
    puts [exec python3 scripts/lef_pin_access.py $views/$top.lef {*}$abstract_pin_access]
  }
  write_verilog $views/$top.v
}
