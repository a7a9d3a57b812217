# ============================================================================
# post_route_repair.tcl
# Slew, hold and setup repair on the routed top
# ============================================================================

# Not yet a stage of the Makefile. It was run by hand on the routed top of
# run R10 (ECO_OUT names its output folder) and had not finished routing
# when that pass ended.
source flow/common/corners.tcl
read_db $build/6_route.odb
set block [ord::get_db_block]
set handle [open $build/6_eco_swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign [split $line " "] name old new
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $new]
}
close $handle
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef
set out $::env(ECO_OUT)
timing_summary before $out/timing.txt
report_check_types -max_slew -max_capacitance -violators > $out/before_electrical.txt

# Cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin 0 -max_utilization $repair_max_utilization

# Only new and resized cells move
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master loc status
    if {$master ne [[$inst getMaster] getName]} {
      incr changed
      if {$status ni {FIRM LOCKED COVER}} { $inst setPlacementStatus PLACED }
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "eco2: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, $changed resized"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed or moved
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master loc status
    set touched [expr {$master ne [[$inst getMaster] getName] || $loc ne [$inst getLocation]}]
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set dirty [$net getName] $net }
    }
  }
}
set destroyed 0
foreach {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "eco2: [dict size $dirty] nets touched, $destroyed wires destroyed"
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary eco_grt $out/timing.txt
detailed_route -droute_end_iter $route_iterations -verbose 1
write_db $out/eco2_route.odb
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/eco2.spef
read_spef -corner SS $out/eco2.spef
read_spef -corner FF $out/eco2.spef
timing_summary eco_route $out/timing.txt
report_check_types -max_slew -max_capacitance -violators > $out/after_electrical.txt
