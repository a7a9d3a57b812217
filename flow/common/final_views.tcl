# ============================================================================
# final_views.tcl
# Abstract and timing model of the routed level
# ============================================================================

source flow/common/setup.tcl

read_db $build/6_final.odb

# As for the placed views, scan_en stays free and the inputs are ideal. The
# tree is built, so the model carries the clock latency that the top must
# balance against.
set ::free_scan_enable  1
set ::ideal_input_drive 1
set ::clock_tree_built  1
read_sdc_strict $func_sdc
read_spef $build/6_final.spef

set views $build/final_views
file mkdir $views
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
}

# The model's input checks are single values at one input slew. With a
# stated limit, setup is taken at the limit and hold at ideal slew, the
# worse end for each, and the limit goes into the view for the level
# above to meet. Hold is taken with the clock pin at its own limit, since
# a slower clock edge reaches the tile's registers later. Setup and the
# clock to output arcs keep an ideal clock, because the model has one
# clock to output arc for both checks and the top's hold from the tile
# outputs is the tighter of the two.
if {[info exists view_input_transition_ps]} {
  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set clock_limit [expr {[info exists view_clock_transition_ps] ? $view_clock_transition_ps : 0}]
  set_input_transition $clock_limit [get_ports clk]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_${corner}_hold.lib
  set_input_transition 0 [get_ports clk]
  set_input_transition $view_input_transition_ps $data_inputs
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
  puts [exec python3 scripts/view_hold_merge.py $views/${top}_$corner.lib \
    $views/${top}_${corner}_hold.lib $view_input_transition_ps $clock_limit]
  file delete $views/${top}_${corner}_hold.lib
} else {
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}

# ----------------------------------------------------------------------------
# Derates and the clock edge in the view
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside, and the level above
# derates only the view's delay arcs, never its checks: the offsets are
# measured and written into the view by view_derates.tcl.
source flow/common/view_derates.tcl

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  if {[info exists abstract_pin_access]} {
    puts [exec python3 scripts/lef_pin_access.py $views/$top.lef {*}$abstract_pin_access]
  }
  write_verilog $views/$top.v
}
