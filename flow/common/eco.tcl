# ============================================================================
# eco.tcl
# Threshold voltage swaps on the routed level
# ============================================================================

source flow/common/corners.tcl

read_db $build/$::env(ROUTED_DB)
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc

set reports $build/reports

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_eco_in.spef
read_spef -corner SS $build/6_eco_in.spef
read_spef -corner FF $build/6_eco_in.spef
timing_summary route $reports/timing.txt

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# The kit's L, R and SL cells share one layout apart from the implant, so a
# swap to SL changes no wire and the extracted parasitics still hold. Each
# round takes the worst path under the target and moves every
# combinational cell on it to SL, or its two registers once no such cell
# is left. The clock tree is never touched. A round that takes FF hold
# below zero, or below where it started, is undone and ends the stage.
set db          [ord::get_db]
set block       [ord::get_db_block]
set target      [expr {$eco_setup_target_ps * 1e-12}]
set hold_before [sta::worst_slack_scene [sta::find_scene FF] min]
set hold_floor  [expr {min($hold_before, 0.0)}]
set swapped     {}

proc drives_clock {db_inst} {
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells on a path that may move to SL, registers apart or registers only
proc swap_candidates {path_end registers} {
  global db block swapped
  set found {}
  foreach pin [[$path_end path] pins] {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set name [$cell name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [regexp {^(ICG|DHL|DLL)} $name]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} $name] != $registers} {
      continue
    }
    set master  [$db findMaster ${stem}SL]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$master eq "NULL" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]
        || [dict exists $swapped [$db_inst getName]] || [dict exists $found [$db_inst getName]]
        || [drives_clock $db_inst]} {
      continue
    }
    dict set found [$db_inst getName] [list $db_inst $name $master]
  }
  return $found
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 1 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui $target] -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set path_end [lindex $ends 0]
  set endpoint [get_full_name [[$path_end path] pin]]
  set found [swap_candidates $path_end 0]
  if {![dict size $found]} {
    set found [swap_candidates $path_end 1]
  }
  if {![dict size $found]} {
    puts "eco: worst path to $endpoint has no cell left to swap"
    break
  }
  dict for {name entry} $found {
    [lindex $entry 0] swapMaster [lindex $entry 2]
  }
  set hold [sta::worst_slack_scene [sta::find_scene FF] min]
  if {$hold < $hold_floor} {
    dict for {name entry} $found {
      [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]]
    }
    puts "eco: swaps for $endpoint would take FF hold to [sta::time_sta_ui $hold] ps, undone"
    break
  }
  dict for {name entry} $found {
    dict set swapped $name "[lindex $entry 1] [[lindex $entry 2] getName]"
  }
}

# The finish stage applies the list to the routed database, because
# extraction has dropped the router's patches from this session's copy.
set handle [open $build/6_eco_swaps.txt w]
dict for {inst change} $swapped {
  puts $handle "$inst $change"
}
close $handle
file copy -force $build/6_eco_swaps.txt $reports/eco_swaps.txt
puts "eco: [dict size $swapped] cells to SL in [expr {$round - 1}] rounds"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

timing_summary eco $reports/timing.txt
set hold_after [sta::worst_slack_scene [sta::find_scene FF] min]
if {$hold_after < $hold_floor} {
  fail "swaps took FF hold from [sta::time_sta_ui $hold_before] to [sta::time_sta_ui $hold_after] ps"
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/eco_setup_paths.txt

write_db $build/6_eco.odb
