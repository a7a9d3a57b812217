# ============================================================================
# port_registers.tcl
# Late registers on port paths move to an earlier clock net nearby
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
# moves to the clock net whose arrival is nearest the mean, among the
# other leaf nets whose driver stands within clock_port_register_reach_um
# of it (up to run R15 also the net that feeds its own leaf buffer). In run R13
# the move to the feed net alone put two chain ends at the far end of a
# branch net whose driver stood farther away, where the clock slew read
# 134.6 ps at TT against 60. A net takes registers only up to
# clock_port_register_net_sinks sinks: on the global routing estimates
# of the first run with this rule, the east region's registers stood 25
# to 29 ps after the mean, and 72 of them went to one leaf net. Of the
# nets that bring a register within the late limit, the nearest wins.
# After global routing the reach is clock_port_register_reach_grt_um:
# in that run two chain ends on a leaf of their own near the west edge
# read 46 ps after the mean at global routing, where the west tap's
# leaves, about 60 um away, came about 25 ps before it. It runs after the tree on placement
# estimates and again after global routing, whose clock wires come
# nearer the routed ones. Timing repair runs after each.
#
# A register moves only to a leaf net, one that feeds no clock buffer,
# and no longer to the net that feeds its own leaf buffer. In run R15
# the move after global routing put u_parser.msk_data_pin[102] on the
# net that fed its leaf buffer, the west tap's root net, 12.8 ps before
# the mean on the estimates, and sign-off read the register 66.7 ps
# before the mean at SS against 47: the estimates put the leaf
# registers' arrivals later than the routed tree does (their mean 695.5
# ps at global routing, 623.2 ps in sign-off), and a register near the
# root gets little of that error.

set block [ord::get_db_block]

proc register_arrival {inst_name} {
  set value [get_property -object_type pin [get_pins $inst_name/CLK] arrival_max_rise]
  if {$value eq ""} {
    fail "port registers: no clock arrival at $inst_name/CLK"
  }
  return $value
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock net above a net's buffers and inverters (a clock gate's output,
# or the clock port's net) and the count of inverters up to it: a register
# moves only between nets of one gate and one polarity.
set ::clock_net_sources [dict create]
proc clock_net_source {net} {
  set name [$net getName]
  if {[dict exists $::clock_net_sources $name]} {
    return [dict get $::clock_net_sources $name]
  }
  set inverters 0
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_net_driver $current]
    if {$driver eq "" || [$driver getInst] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master] || [$inst findITerm A] eq "NULL"} {
      break
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    }
    set current [[$inst findITerm A] getNet]
    if {$current eq "NULL"} {
      fail "port registers: clock buffer [$inst getName] has no input net"
    }
  }
  set source [list [$current getName] [expr {$inverters % 2}]]
  dict set ::clock_net_sources $name $source
  return $source
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets: clock nets that a buffer drives into registers, with the mean
# arrival of their registers and their driver's place.
set registers {}
set sum 0.0
set leaf_sum [dict create]
set leaf_count [dict create]
foreach inst [$block getInsts] {
  if {[string match {SDF*} [[$inst getMaster] getName]]} {
    set arrival [register_arrival [$inst getName]]
    set sum [expr {$sum + $arrival}]
    lappend registers [$inst getName]
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr leaf_count [$net getName]
      dict set leaf_sum [$net getName] \
        [expr {([dict exists $leaf_sum [$net getName]] ? [dict get $leaf_sum [$net getName]] : 0.0) + $arrival}]
    }
  }
}
proc feeds_clock_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
dict for {net_name count} $leaf_count {
  set net [$block findNet $net_name]
  set driver [clock_net_driver $net]
  if {$driver eq "" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
      || [feeds_clock_buffer $net]} {
    continue
  }
  lappend leaves [list $net [inst_centre [$driver getInst]] \
    [expr {[dict get $leaf_sum $net_name] / $count}]]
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
set reach [expr {round($clock_port_register_reach_um * [$block getDbUnitsPerMicron])}]
# Names here are the database's, whose brackets are escaped for get_pins.
dict for {name db_inst} $port_registers {
  set before [register_arrival $name]
  if {$before - $mean <= $limit} {
    continue
  }
  set clock_pin [$db_inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  lassign [inst_centre $db_inst] x y
  # Candidates: every other leaf net whose driver is within reach.
  set best ""
  set best_arrival $before
  set best_distance 0
  set source [clock_net_source $leaf_net]
  foreach leaf $leaves {
    lassign $leaf net place arrival
    lassign $place lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$net eq $leaf_net || $distance > $reach || [clock_net_source $net] ne $source
        || [llength [$net getITerms]] - 1 >= $clock_port_register_net_sinks} {
      continue
    }
    # Within the late limit the nearest net wins, else the one nearest
    # the mean.
    set inside [expr {abs($arrival - $mean) <= $limit}]
    set best_inside [expr {$best ne "" && abs($best_arrival - $mean) <= $limit}]
    if {($inside && (!$best_inside || $distance < $best_distance))
        || (!$inside && !$best_inside && abs($arrival - $mean) < abs($best_arrival - $mean))} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq "" || abs($best_arrival - $mean) >= abs($before - $mean)} {
    puts [format "port registers: %s stays on %s (%.1f ps from the mean), no earlier clock net with room within reach" \
      $name [$leaf_net getName] [expr {$before - $mean}]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
  puts [format "port registers: %s from %s to %s, %.1f to about %.1f ps from the mean" \
    $name [$leaf_net getName] [$best getName] [expr {$before - $mean}] [expr {$best_arrival - $mean}]]
}
puts "port registers: $moved moved"
