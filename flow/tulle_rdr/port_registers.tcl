# ============================================================================
# port_registers.tcl
# Late registers on port paths move one level up the clock tree
# ============================================================================

# Sign-off holds every register on a port path within the port skew limit
# of the mean register arrival. The balance of the taps sets the regions'
# means, but a register on a slow leaf of its region can still stand far
# after the mean: in run R12 two scan chain ends (gather_pix_data[288]
# and [289], whose output drives scan_out[13]) hung on a leaf that a
# buffer with 40 fF of branch wires fed, and read 61 and 73 ps after the
# mean at SS against 47.
#
# Each register on a port path whose slow-corner arrival lies later than
# the mean of all registers by more than clock_port_register_late_ps
# moves from its leaf net to the net that feeds the leaf buffer, where
# the clock arrives at about the leaf buffer's input, if that is nearer
# the mean. It runs after the tree on placement estimates and again after
# global routing, whose clock wires come nearer the routed ones. Timing
# repair runs after each.

set block [ord::get_db_block]

proc register_arrival {inst_name} {
  set value [get_property -object_type pin [get_pins $inst_name/CLK] arrival_max_rise]
  if {$value eq ""} {
    fail "port registers: no clock arrival at $inst_name/CLK"
  }
  return $value
}

set registers {}
set sum 0.0
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    set arrival [register_arrival [$inst getName]]
    set sum [expr {$sum + $arrival}]
    lappend registers [$inst getName]
  }
}
if {[llength $registers] == 0} {
  fail "port registers: no register found"
}
set mean [expr {$sum / [llength $registers]}]

# The scan enable is held at 0 in the functional mode that the limit is
# judged in, so its fan-out (every scan flop) is left out; the clock too.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  if {$cell ne "NULL" && [string match {SDF*} [$cell name]]} {
    set db_inst [sta::sta_to_db_inst $inst]
    dict set port_registers [$db_inst getName] $db_inst
  }
}
set count [dict size $port_registers]
if {$count == 0 || $count > [llength $registers] / 2} {
  fail "port registers: $count registers on port paths of [llength $registers], not a plausible count"
}
puts [format "port registers: %d on port paths, mean arrival of %d registers %.1f ps at SS" \
  $count [llength $registers] $mean]

set moved 0
set limit $clock_port_register_late_ps
# Names here are the database's, whose brackets are escaped for get_pins.
dict for {name db_inst} $port_registers {
  set before [register_arrival $name]
  if {$before - $mean <= $limit} {
    continue
  }
  set clock_pin [$db_inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
    puts [format "port registers: %s %.1f ps after the mean, its leaf has no buffer to climb" \
      $name [expr {$before - $mean}]]
    continue
  }
  set feed [[$leaf findITerm A] getNet]
  set after [get_property -object_type pin [get_pins [$leaf getName]/A] arrival_max_rise]
  if {$after eq "" || abs($after - $mean) >= abs($before - $mean)} {
    puts [format "port registers: %s stays on %s (%.1f ps from the mean)" \
      $name [$leaf_net getName] [expr {$before - $mean}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $feed
  incr moved
  puts [format "port registers: %s from %s to %s, %.1f to %.1f ps from the mean" \
    $name [$leaf_net getName] [$feed getName] [expr {$before - $mean}] [expr {$after - $mean}]]
}
puts "port registers: $moved moved"
