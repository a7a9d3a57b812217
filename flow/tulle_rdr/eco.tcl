# ============================================================================
# eco.tcl
# Top threshold voltage swaps for setup and hold
# ============================================================================

source flow/common/corners.tcl

read_db $build/6_route.odb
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
# below zero, or below where it started, is undone.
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
proc swap_candidates {path_pins registers} {
  global db block swapped
  set found {}
  foreach pin $path_pins {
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

# A path with no cell left to swap is passed over, so that the rest still
# get their rounds.
set setup_passed {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set path_end ""
  foreach candidate [find_timing_paths -path_delay max -scenes SS -group_path_count 100 \
      -endpoint_path_count 1 -slack_max [sta::time_sta_ui $target] -sort_by_slack] {
    if {![dict exists $setup_passed [get_full_name [[$candidate path] pin]]]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    break
  }
  set endpoint [get_full_name [[$path_end path] pin]]
  set path_pins [[$path_end path] pins]
  set found [swap_candidates $path_pins 0]
  if {![dict size $found]} {
    set found [swap_candidates $path_pins 1]
  }
  if {![dict size $found]} {
    dict set setup_passed $endpoint 1
    continue
  }
  dict for {name entry} $found {
    [lindex $entry 0] swapMaster [lindex $entry 2]
  }
  set hold [sta::worst_slack_scene [sta::find_scene FF] min]
  if {$hold < $hold_floor} {
    dict for {name entry} $found {
      [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]]
    }
    dict set setup_passed $endpoint 1
    continue
  }
  dict for {name entry} $found {
    dict set swapped $name "[lindex $entry 1] [[lindex $entry 2] getName]"
  }
}

puts "eco: [dict size $swapped] cells to SL in [expr {$round - 1}] rounds, [dict size $setup_passed] setup endpoints passed over"
if {[dict size $setup_passed]} {
  puts "eco: passed over [join [lrange [dict keys $setup_passed] 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Hold swaps
# ----------------------------------------------------------------------------

# The top's routed hold misses at FF are a few ps on paths of hold
# buffers. Each round takes the worst FF hold path under the hold target
# and moves its combinational cells to R, the slowest flavour, where the
# cell keeps eco_hold_setup_room_ps of SS setup slack. A round that takes
# SS setup below where the setup swaps left it is undone, and its
# endpoint is passed over from then on.
set setup_floor [expr {min([sta::worst_slack_scene [sta::find_scene SS] max], $target)}]
set hold_target [expr {$eco_hold_target_ps * 1e-12}]
set passed_over {}
set slowed      {}

# The candidates take the path's pins, read as soon as the path is found:
# a slack query may free the path (run R16's first eco stopped in
# hold_register_candidate on a path that hold_candidates' slack queries
# had freed).
proc hold_candidates {path_pins} {
  global db swapped slowed eco_hold_setup_room_ps
  set found {}
  foreach pin $path_pins {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set name [$cell name]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
      continue
    }
    set master  [$db findMaster ${stem}R]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$master eq "NULL" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]
        || [dict exists $slowed [$db_inst getName]] || [dict exists $found [$db_inst getName]]
        || [drives_clock $db_inst]} {
      continue
    }
    set room [get_property $pin slack_max]
    if {$room eq "" || $room < $eco_hold_setup_room_ps} {
      continue
    }
    dict set found [$db_inst getName] [list $db_inst $name $master]
  }
  return $found
}

# A hold path with no combinational cell left to slow (a scan path whose
# cells are R hold buffers already: run R12 passed over two SI pins at
# -1.8 ps this way) slows its launching register instead, where the
# register's output keeps the same setup room.
proc hold_register_candidate {path_pins} {
  global db slowed eco_hold_setup_room_ps
  set found {}
  # The path's pins run from the endpoint back through the launching
  # register to the clock port.
  set pin ""
  foreach candidate [lrange $path_pins 1 end] {
    set inst [$candidate instance]
    if {$inst ne "NULL" && [$inst liberty_cell] ne "NULL"
        && [regexp {^(DFF|SDF)} [[$inst liberty_cell] name]]} {
      set pin $candidate
      break
    }
  }
  if {$pin eq ""} {
    return $found
  }
  set name [[[$pin instance] liberty_cell] name]
  if {![regexp {^((DFF|SDF).*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return $found
  }
  set master  [$db findMaster ${stem}R]
  set db_inst [sta::sta_to_db_inst [$pin instance]]
  if {$master eq "NULL" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]
      || [dict exists $slowed [$db_inst getName]]} {
    return $found
  }
  foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
    set room [get_property $output slack_max]
    if {$room eq "" || $room < $eco_hold_setup_room_ps} {
      return $found
    }
  }
  dict set found [$db_inst getName] [list $db_inst $name $master]
  return $found
}

for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set path_end ""
  foreach candidate [find_timing_paths -path_delay min -scenes FF -group_path_count 100 \
      -endpoint_path_count 1 -slack_max [sta::time_sta_ui $hold_target] -sort_by_slack] {
    if {![dict exists $passed_over [get_full_name [[$candidate path] pin]]]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    break
  }
  set endpoint [get_full_name [[$path_end path] pin]]
  set path_pins [[$path_end path] pins]
  set found [hold_candidates $path_pins]
  if {![dict size $found]} {
    set found [hold_register_candidate $path_pins]
  }
  if {![dict size $found]} {
    dict set passed_over $endpoint 1
    continue
  }
  dict for {name entry} $found {
    [lindex $entry 0] swapMaster [lindex $entry 2]
  }
  if {[sta::worst_slack_scene [sta::find_scene SS] max] < $setup_floor} {
    dict for {name entry} $found {
      [lindex $entry 0] swapMaster [$db findMaster [lindex $entry 1]]
    }
    dict set passed_over $endpoint 1
    continue
  }
  dict for {name entry} $found {
    dict set slowed $name "[lindex $entry 1] [[lindex $entry 2] getName]"
  }
}

dict for {inst change} $slowed {
  dict set swapped $inst $change
}
puts "eco: [dict size $slowed] cells to R for hold, [dict size $passed_over] hold endpoints passed over"
if {[dict size $passed_over]} {
  puts "eco: passed over [join [lrange [dict keys $passed_over] 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Slew swaps
# ----------------------------------------------------------------------------

# Routing can leave a pin just over the slew limit that the repairs before
# it passed with their margin (run R13: one pin at 320.3 ps against 320 ps
# at SS in sign-off, behind a scan flop's output). The driver of every
# input pin over eco_slew_limit_ps, registers included, moves to SL, the
# strongest flavour, unless it is a hold buffer or the swap takes a path
# through it below zero hold slack at FF. A hold buffer moves one flavour
# only, from R to L, under the same hold rule: in run R14 sign-off read
# 333.6 ps at SS on the 14 fF net of an HB4xp67 R hold buffer. Tile
# inputs are held to eco_tile_pin_slew_ps, under the tile views' 100 ps
# (run R14: 101.9 ps at one tile input in sign-off).
# Worst FF hold slack of the paths through a pin
proc through_hold {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes FF -through $pin] 0]
  if {$path_end eq ""} {
    return 1.0
  }
  return [$path_end slack]
}

set strengthened {}
set slew_hold_floor [expr {min([sta::worst_slack_scene [sta::find_scene FF] min], 0.0)}]
foreach pin [get_pins -quiet */*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  set cell [[$pin instance] liberty_cell]
  set limit [expr {$cell ne "NULL" && [$cell name] eq "rdr_tile" ? $eco_tile_pin_slew_ps : $eco_slew_limit_ps}]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$cell name] -> stem flavour]
        || [regexp {^(ICG|DHL|DLL)} [$cell name]]} {
      continue
    }
    if {[regexp {^HB} [$cell name]]} {
      if {$flavour ne "R"} {
        continue
      }
      set master [$db findMaster ${stem}L]
    } else {
      set master [$db findMaster ${stem}SL]
    }
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    if {$master eq "NULL" || $db_inst eq "NULL" || [$db_inst isDoNotTouch] || [drives_clock $db_inst]
        || [dict exists $strengthened [$db_inst getName]]} {
      continue
    }
    set before [$cell name]
    set through_before [through_hold $driver]
    $db_inst swapMaster $master
    set through_after [through_hold $driver]
    if {[sta::worst_slack_scene [sta::find_scene FF] min] < $slew_hold_floor
        || ($through_after < 0 && $through_after < $through_before)} {
      $db_inst swapMaster [$db findMaster $before]
      puts [format "eco: %s kept at %s, %s would break hold" [$db_inst getName] $before [$master getName]]
      continue
    }
    dict set strengthened [$db_inst getName] "$before [$master getName]"
    puts [format "eco: %s to %s for %.1f ps at %s" [$db_inst getName] [$master getName] $slew [get_full_name $pin]]
  }
}
dict for {inst change} $strengthened {
  if {[dict exists $swapped $inst]} {
    dict set swapped $inst "[lindex [dict get $swapped $inst] 0] [lindex $change 1]"
  } else {
    dict set swapped $inst $change
  }
}
puts "eco: [dict size $strengthened] drivers strengthened for slew"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The finish stage applies the list to the routed database, because
# extraction has dropped the router's patches from this session's copy.
set handle [open $build/6_eco_swaps.txt w]
dict for {inst change} $swapped {
  puts $handle "$inst $change"
}
close $handle
file copy -force $build/6_eco_swaps.txt $reports/eco_swaps.txt

timing_summary eco $reports/timing.txt
set hold_after [sta::worst_slack_scene [sta::find_scene FF] min]
if {$hold_after < $hold_floor} {
  fail "swaps took FF hold from [sta::time_sta_ui $hold_before] to [sta::time_sta_ui $hold_after] ps"
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/eco_setup_paths.txt

write_db $build/6_eco.odb
