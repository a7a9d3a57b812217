# ============================================================================
# eco.tcl
# Top threshold voltage swaps for setup and hold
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
# Port references
# ----------------------------------------------------------------------------

# The SDC counts every port budget from the register nearest the mean clock
# arrival. Sign-off times one corner a session, so it takes the register
# nearest that corner's mean; this session holds SS and FF and took the
# register nearest both, before the parasitics were read. On the routed top
# of run R17's scratch build the two stood 14.0 ps apart at SS
# (node_data[104] at 660.7 ps, gather_pix_data[207] at 674.7 ps), and
# sign-off read -5.0 ps of setup on three mask inputs where this stage read
# +9.0 ps. Sign-off's register at SS and at FF is found here as sign-off
# finds it, on the extracted parasitics, and the offsets of its early and
# late clock arrivals from this session's register are measured. The swaps
# and their undo rules judge a path from an input or to an output by
# sign-off's reference (signoff_slack below); paths between registers are
# unchanged.
proc port_reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set flow_pin ""
  foreach key [array names ::clock_arrival::chosen "$name,*"] {
    set flow_pin $::clock_arrival::chosen($key)
  }
  if {$flow_pin eq "" || ![dict size $means]} {
    fail "eco: no port reference register of clock $clock in this session"
  }
  set offsets {}
  foreach corner {SS FF} {
    if {![dict exists $means $corner]} {
      fail "eco: no clock arrival at corner $corner for the port reference"
    }
    # Sign-off's register: nearest the corner's mean by its rising edge,
    # midway between early and late, ties to the first name
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label signoff_pin
    # The offsets of its early and late arrivals from this session's register
    foreach side {min max} key {early late} {
      set times {}
      foreach pin [list $signoff_pin $flow_pin] {
        set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
        if {![dict exists $edges [list $name $corner rise]]} {
          fail "eco: no $key clock arrival at [sta::get_full_name $pin] at corner $corner"
        }
        lappend times [dict get $edges [list $name $corner rise]]
      }
      dict set offsets $corner $key [expr {[lindex $times 0] - [lindex $times 1]}]
    }
    puts [format "eco: port reference at %s: sign-off's %s, this session's %s, offset %.1f ps early,\
      %.1f ps late" $corner $label [sta::get_full_name $flow_pin] \
      [expr {[dict get $offsets $corner early] * 1e12}] [expr {[dict get $offsets $corner late] * 1e12}]]
  }
  return $offsets
}
set port_offsets [port_reference_offsets clk]

# Sign-off's slack of a path end, in seconds: max at SS, min at FF. An
# input's path starts at the reference's late arrival in setup and its
# early one in hold; an output's is required from the reference's early
# arrival in setup and its late one in hold.
proc signoff_slack {path_end check} {
  global port_offsets
  set slack [$path_end slack]
  if {$check eq "max"} {
    set from_input [expr {-[dict get $port_offsets SS late]}]
    set to_output  [dict get $port_offsets SS early]
  } else {
    set from_input [dict get $port_offsets FF early]
    set to_output  [expr {-[dict get $port_offsets FF late]}]
  }
  if {[[get_property $path_end startpoint] is_top_level_port]} {
    set slack [expr {$slack + $from_input}]
  }
  if {[[[$path_end path] pin] is_top_level_port]} {
    set slack [expr {$slack + $to_output}]
  }
  return $slack
}

# Paths under a limit in sign-off's terms, worst first, one an endpoint, as
# {slack endpoint pins}: the session's paths under the limit widened by the
# largest offset, each judged by signoff_slack. The search names no -from
# or -to: a trial of this stage with such searches between its swaps read
# -2382.5 ps as the session's worst setup slack on run R17's scratch top,
# where its path report read +6.3 ps. Its paths are read before the next
# search, which frees them.
proc signoff_path_records {check limit {count 2000}} {
  global port_offsets
  set scene [expr {$check eq "max" ? "SS" : "FF"}]
  set wide  [expr {$limit + [tcl::mathfunc::max {*}[lmap value [dict values [dict get $port_offsets $scene]] \
    {expr {abs($value)}}]]}]
  set best {}
  foreach end [find_timing_paths -path_delay $check -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack -slack_max [sta::time_sta_ui $wide]] {
    set slack [signoff_slack $end $check]
    if {$slack >= $limit} {
      continue
    }
    set endpoint [get_full_name [[$end path] pin]]
    dict set best $endpoint [list $slack $endpoint [[$end path] pins]]
  }
  return [lsort -real -index 0 [dict values $best]]
}

# The worst slack in sign-off's terms, from the paths within the largest
# offset of the session's worst
proc signoff_worst {check} {
  set scene [expr {$check eq "max" ? "SS" : "FF"}]
  set worst [sta::worst_slack_scene [sta::find_scene $scene] $check]
  set records [signoff_path_records $check [expr {$worst + 2 * [tcl::mathfunc::max {*}[lmap value \
    [dict values [dict get $::port_offsets $scene]] {expr {abs($value)}}]]}]]
  if {![llength $records]} {
    return $worst
  }
  return [lindex $records 0 0]
}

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
set hold_before [signoff_worst min]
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
    # An input's path holds its reference register's clock path too
    if {[sta::is_clock $pin]} {
      continue
    }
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
  set record ""
  foreach candidate [signoff_path_records max $target] {
    if {![dict exists $setup_passed [lindex $candidate 1]]} {
      set record $candidate
      break
    }
  }
  if {$record eq ""} {
    break
  }
  lassign $record slack endpoint path_pins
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
  set hold [signoff_worst min]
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
set setup_floor [expr {min([signoff_worst max], $target)}]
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
    if {[sta::is_clock $pin]} {
      continue
    }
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
  # register to the clock port. The register is found at its output pin,
  # since an input's path reaches its reference register only at the
  # clock pin.
  set pin ""
  foreach candidate [lrange $path_pins 1 end] {
    set inst [$candidate instance]
    if {$inst ne "NULL" && [$inst liberty_cell] ne "NULL" && ![sta::is_clock $candidate]
        && [get_property $candidate direction] eq "output"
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
  set record ""
  foreach candidate [signoff_path_records min $hold_target] {
    if {![dict exists $passed_over [lindex $candidate 1]]} {
      set record $candidate
      break
    }
  }
  if {$record eq ""} {
    break
  }
  lassign $record slack endpoint path_pins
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
  if {[signoff_worst max] < $setup_floor} {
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
# Stream inputs
# ----------------------------------------------------------------------------

# Worst FF hold slack of the paths through a pin
proc through_hold {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes FF -through $pin] 0]
  if {$path_end eq ""} {
    return 1.0
  }
  return [$path_end slack]
}

# Paths from the stream inputs are judged against references that stand
# eco_stream_setup_offset_ps later at SS and eco_stream_hold_offset_ps
# earlier at FF than sign-off's (see config.tcl). Their hold delay is made
# of HB4xp67 cells, which swap as a chain of three would move a path by
# about 80 ps at SS and 25 ps at FF, so the cells are moved one at a time
# and one flavour at a time (R to L, L to SL for setup; SL to L, L to R
# for hold). A swap is kept only if sign-off's worst hold and setup stay
# at their floors and the other side of the stream paths stays at its own.
# The search finds the worst path of each endpoint, so a stream path
# behind a worse register path at the same endpoint is not seen.
set stream_ports {}
foreach port [get_ports $port_stream_hold_ports] {
  dict set stream_ports [get_full_name $port] 1
}
if {![dict size $stream_ports]} {
  fail "eco: no port matches port_stream_hold_ports ($port_stream_hold_ports)"
}

# Stream paths under a limit, worst first, as {slack endpoint pins}
proc stream_records {check limit} {
  global stream_ports eco_stream_setup_offset_ps eco_stream_hold_offset_ps
  set scene  [expr {$check eq "max" ? "SS" : "FF"}]
  set offset [expr {($check eq "max" ? $eco_stream_setup_offset_ps : $eco_stream_hold_offset_ps) * 1e-12}]
  set wide   [expr {$limit + $offset + 20e-12}]
  set best {}
  foreach end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max [sta::time_sta_ui $wide]] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port] || ![dict exists $stream_ports [get_full_name $start]]} {
      continue
    }
    set slack [expr {[signoff_slack $end $check] - $offset}]
    if {$slack >= $limit} {
      continue
    }
    set endpoint [get_full_name [[$end path] pin]]
    dict set best $endpoint [list $slack $endpoint [[$end path] pins]]
  }
  return [lsort -real -index 0 [dict values $best]]
}

# The worst stream setup slack, or the limit when none lies under it
proc stream_worst_setup {{limit 50e-12}} {
  set records [stream_records max $limit]
  if {![llength $records]} {
    return $limit
  }
  return [lindex $records 0 0]
}

# A stream path's hold is read through the moved cell, whose paths all
# start at the stream port: the search above finds one path an endpoint,
# and the stream paths' hold at FF (about 17 ps in this session) lies
# behind thousands of endpoints with less (a trial on run R19's first
# start found none under 50 ps that way, where sign-off read +3.5 ps at
# rnd_ready), while a port's slack property is not taken at FF alone.
proc stream_hold_through {sta_inst} {
  global port_offsets eco_stream_hold_offset_ps
  set worst 1.0
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
    set worst [expr {min($worst, [through_hold $pin])}]
  }
  return [expr {$worst + [dict get $port_offsets FF early] - $eco_stream_hold_offset_ps * 1e-12}]
}

# Cells on a stream path that may move one flavour: faster for setup,
# slower for hold
proc stream_candidates {path_pins faster} {
  global db stream_moved
  set order [expr {$faster ? {R L SL} : {SL L R}}]
  set found {}
  foreach pin $path_pins {
    if {[sta::is_clock $pin]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set name [$cell name]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]
        || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name]} {
      continue
    }
    set index [lsearch -exact $order $flavour]
    if {$index == 2} {
      continue
    }
    set master  [$db findMaster $stem[lindex $order [expr {$index + 1}]]]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$master eq "NULL" || $db_inst eq "NULL" || [$db_inst isDoNotTouch]
        || [dict exists $found [$db_inst getName]] || [drives_clock $db_inst]} {
      continue
    }
    lappend found [list $db_inst $name $master [$pin instance]]
  }
  return $found
}

set stream_moved {}
set stream_passed {}
set general_hold_floor [expr {min([signoff_worst min], 0.0)}]
set general_setup_floor [expr {min([signoff_worst max], $target)}]
puts [format "eco: stream inputs before, setup %.1f ps (own reference)" [expr {[stream_worst_setup] * 1e12}]]

# Stream paths are sped up for setup here; their hold is guarded, not
# repaired, since the hold repairs before routing give them their margin
# (port_stream_hold_advance_ps).
foreach {check limit} [list max $target] {
  set faster [expr {$check eq "max"}]
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set record ""
    foreach candidate [stream_records $check $limit] {
      if {![dict exists $stream_passed $check,[lindex $candidate 1]]} {
        set record $candidate
        break
      }
    }
    if {$record eq ""} {
      break
    }
    lassign $record slack endpoint path_pins
    set kept 0
    foreach entry [stream_candidates $path_pins $faster] {
      lassign $entry db_inst before master sta_inst
      set stream_hold_was [stream_hold_through $sta_inst]
      $db_inst swapMaster $master
      set stream_hold_now [stream_hold_through $sta_inst]
      if {[signoff_worst min] < $general_hold_floor || [signoff_worst max] < $general_setup_floor
          || $stream_hold_now < min($stream_hold_was, $hold_target)} {
        $db_inst swapMaster [$db findMaster $before]
        continue
      }
      set kept 1
      set name [$db_inst getName]
      if {[dict exists $stream_moved $name]} {
        dict set stream_moved $name "[lindex [dict get $stream_moved $name] 0] [$master getName]"
      } else {
        dict set stream_moved $name "$before [$master getName]"
      }
      puts [format "eco: stream %s %s to %s for %.1f ps at %s, hold %.1f to %.1f ps (own reference)" \
        $check $name [$master getName] [expr {$slack * 1e12}] $endpoint [expr {$stream_hold_was * 1e12}] \
        [expr {$stream_hold_now * 1e12}]]
      break
    }
    if {!$kept} {
      dict set stream_passed $check,$endpoint 1
    }
  }
}

dict for {inst change} $stream_moved {
  if {[dict exists $swapped $inst]} {
    dict set swapped $inst "[lindex [dict get $swapped $inst] 0] [lindex $change 1]"
  } else {
    dict set swapped $inst $change
  }
}
puts [format "eco: %d stream path cells moved, %d stream endpoints passed over; after, setup %.1f ps\
  (own reference)" [dict size $stream_moved] [dict size $stream_passed] [expr {[stream_worst_setup] * 1e12}]]
if {[dict size $stream_passed]} {
  puts "eco: stream passed over [join [lrange [dict keys $stream_passed] 0 9] {, }]"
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

set strengthened {}
set slew_hold_floor [expr {min([signoff_worst min], 0.0)}]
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
    if {[signoff_worst min] < $slew_hold_floor
        || ($through_after < 0 && $through_after < $through_before)} {
      $db_inst swapMaster [$db findMaster $before]
      puts [format "eco: %s kept at %s, %s would break hold" [$db_inst getName] $before [$master getName]]
      continue
    }
    dict set strengthened [$db_inst getName] "$before [$master getName]"
    puts [format "eco: %s to %s for %.1f ps at %s" [$db_inst getName] [$master getName] $slew [get_full_name $pin]]
  }
}
# A register's clock pin over eco_clock_slew_limit_ps at SS gets its leaf
# driver moved to SL, unless that takes sign-off's worst hold below zero
# or its worst setup below the setup target (the leaf's registers are
# clocked a little earlier). Sign-off read 60.574 ps at TT against 60 at
# one register clock pin in run R18, 72.6 ps at SS in this stage.
set setup_floor [expr {min([signoff_worst max], $eco_setup_target_ps)}]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $eco_clock_slew_limit_ps} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [[$driver instance] liberty_cell]
    if {$cell eq "NULL" || ![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [$cell name] -> stem flavour]} {
      continue
    }
    set master [$db findMaster ${stem}SL]
    set db_inst [sta::sta_to_db_inst [$driver instance]]
    if {$master eq "NULL" || $db_inst eq "NULL" || [dict exists $strengthened [$db_inst getName]]} {
      continue
    }
    set before [$cell name]
    $db_inst swapMaster $master
    if {[signoff_worst min] < $slew_hold_floor || [signoff_worst max] < $setup_floor} {
      $db_inst swapMaster [$db findMaster $before]
      puts [format "eco: clock driver %s kept at %s, %s would break hold or setup" [$db_inst getName] \
        $before [$master getName]]
      continue
    }
    dict set strengthened [$db_inst getName] "$before [$master getName]"
    puts [format "eco: clock driver %s to %s for %.1f ps at %s" [$db_inst getName] [$master getName] \
      $slew [get_full_name $pin]]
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
set handle [open $reports/timing.txt a]
foreach {check scene name} {max SS setup min FF hold} {
  set line [format "%-8s %-6s %-3s  WNS %8.1f ps  at sign-off's port reference" eco $name $scene \
    [sta::time_sta_ui [signoff_worst $check]]]
  puts $line
  puts $handle $line
}
close $handle
set hold_after [signoff_worst min]
if {$hold_after < $hold_floor} {
  fail "swaps took FF hold from [sta::time_sta_ui $hold_before] to [sta::time_sta_ui $hold_after] ps"
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/eco_setup_paths.txt

write_db $build/6_eco.odb
