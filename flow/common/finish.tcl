# ============================================================================
# finish.tcl
# Fill, extraction, final timing, netlist and GDS
# ============================================================================

source flow/common/corners.tcl

# The routed layout, or the top's eco route stage's (FINISH_DB)
read_db $build/$::env(FINISH_DB)

# ----------------------------------------------------------------------------
# Swaps of the eco stage
# ----------------------------------------------------------------------------

# The eco stage's own database lost the router's patches to extraction, so
# its swaps are made again here on the routed database.
set block [ord::get_db_block]
set handle [open $build/6_eco_swaps.txt]
set swaps 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line " "] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    fail "eco swap $line does not match the routed database"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  incr swaps
}
close $handle
puts "finish: $swaps swaps of the eco stage"
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc

set reports $build/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The placer matches each gap to its neighbours' implant, so every
# flavour needs fill cells of its own.
set fillers {}
foreach vt $place_vts {
  foreach cell $fill_cells {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Extraction drops the router's patches (min-area and enclosure metal), so
# the database, netlist and DEF are written ahead of it.
write_db      $build/6_final.odb
write_verilog $build/6_final.v
write_def     $build/6_final.def

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef

check_constrained $reports/final_check_setup.txt
timing_summary final $reports/timing.txt

report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -scenes SS -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/final_hold_paths_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/final_hold_paths_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_clock_latency -scenes SS > $reports/final_latency.txt
report_clock_latency -scenes FF >> $reports/final_latency.txt

set handle [open $reports/final.txt w]
puts $handle [format "%-22s %12d" cells [cell_count]]
puts $handle [format "%-22s %12.1f" "cell area (um2)" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "%-22s %12.1f" "utilization (%)" [expr {100.0 * [rsz::utilization]}]]
close $handle
puts [exec cat $reports/final.txt $reports/timing.txt]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout resolves the LEFs of its technology relative to the DEF, so the
# technology file is written beside it.
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $place_vts {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
# Hardened blocks' layouts; cells that have none may stay empty only where
# the level names them.
if {[info exists block_gds]} {
  lappend gds_files {*}$block_gds
}
if {[info exists gds_allow_empty]} {
  set ::env(GDS_ALLOW_EMPTY) [join $gds_allow_empty |]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs {*}$macro_lefs --reference-dir $build >@ stdout 2>@ stderr
exec klayout -zz -rd design_name=$top -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "GDS: $build/6_final.gds, [file size $build/6_final.gds] bytes"
