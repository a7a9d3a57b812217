# ============================================================================
# balance_taps.tcl
# Delay ahead of the early clock taps, to the latest tap
# ============================================================================

# The mean slow-corner arrival at the registers of each tap is measured,
# and each tap that comes earlier than the latest, after its offset, by
# more than the tolerance gets buffers in series ahead of its tap buffer, placed beside
# it. The first round stops short of the latest tap and the later rounds
# round to the nearest buffer, until a round adds nothing or
# clock_balance_rounds have run, all against the latest tap of the first
# round. Run R12 took a new target in its second and last round from the
# taps that that round had moved, and left the centre tap 24 ps and the
# bus input tap 23 ps short of it (log of its tree stage).

set block [ord::get_db_block]

proc tap_arrivals {} {
  global block
  set result {}
  foreach tap $::clock_taps {
    lassign $tap region inst_name net_name
    set sum 0.0
    set count 0
    # The tree lies below the tap, so its registers are reached through
    # the leaf nets: walk the tree from the tap net down to clock pins.
    set frontier [list [$block findNet $net_name]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master]} {
            set pin [get_pins -quiet [$inst getName]/CLK]
            set arrival [get_property -object_type pin $pin arrival_max_rise]
            set sum [expr {$sum + $arrival}]
            incr count
          } elseif {[[$inst getMaster] isBlock] == 0 && [$iterm isInputSignal]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {$count == 0} {
      fail "balance taps: tap $inst_name reaches no register"
    }
    dict set result $region [list [expr {$sum / $count}] $count]
  }
  return $result
}

# A tile counts at its clock pin plus its own insertion delay, the maximum
# clock tree path of its slow-corner Liberty (rise), which the slow-corner
# arrivals here are set against.
proc tile_insertion_ps {} {
  global tile_views
  set handle [open $tile_views/rdr_tile_SS.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
      $text -> value]} {
    fail "balance taps: no max_clock_tree_path rise value in $tile_views/rdr_tile_SS.lib"
  }
  return $value
}
set tile_insertion [tile_insertion_ps]
puts [format "balance taps: tile insertion delay %.1f ps at SS" $tile_insertion]

proc tile_arrivals {} {
  global tile_insertion
  set result {}
  foreach tap $::clock_tile_taps {
    lassign $tap tile_name driver_name net_name
    # The database's instance name carries its brackets escaped already.
    set pin [get_pins -quiet $tile_name/clk]
    if {$pin eq ""} {
      fail "balance taps: no pin $tile_name/clk"
    }
    set arrival [get_property -object_type pin $pin arrival_max_rise]
    if {$arrival eq ""} {
      fail "balance taps: no arrival at $tile_name/clk"
    }
    dict set result $driver_name [list [expr {$arrival + $tile_insertion}] 1]
  }
  return $result
}

proc report_tap_arrivals {label arrivals} {
  dict for {region entry} $arrivals {
    lassign $entry mean count
    puts [format "balance taps %-8s %-10s %5d registers, mean arrival %6.1f ps" $label $region $count $mean]
  }
}

# A tap may be set early or late against the rest, in ps.
proc tap_offset {region} {
  global clock_tap_offsets
  if {[dict exists $clock_tap_offsets $region]} {
    return [dict get $clock_tap_offsets $region]
  }
  return 0.0
}

set master [[ord::get_db] findMaster $clock_balance_buffer]
if {$master eq "NULL"} {
  fail "clock balance cell $clock_balance_buffer is not in the libraries"
}
set added 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set arrivals [dict merge [tap_arrivals] [tile_arrivals]]
  report_tap_arrivals "round $round" $arrivals
  # The target is the latest tap of the first round and stays there: a
  # target taken again each round follows the taps that rounding to the
  # nearest buffer carried past it, and the whole tree climbs (a trial of
  # five such rounds took the tiles from 657 to 704 ps).
  if {$round == 1} {
    set latest -1e9
    dict for {region entry} $arrivals {
      set latest [expr {max($latest, [lindex $entry 0] - [tap_offset $region])}]
    }
    puts [format "balance taps: target %.1f ps at SS" $latest]
  }
  set changed 0
  dict for {region entry} $arrivals {
    set deficit [expr {$latest + [tap_offset $region] - [lindex $entry 0]}]
    if {$round == 1} {
      set count [expr {int(floor($deficit / $clock_balance_step_ps))}]
    } else {
      set count [expr {int(floor($deficit / $clock_balance_step_ps + 0.5))}]
    }
    if {$deficit <= $clock_balance_tolerance_ps || $count == 0} {
      continue
    }
    # A tile's delay buffers go on the spine side of its driver, since the
    # tile lies on the other.
    if {[string match tile_clock_driver_* $region]} {
      set tap [$block findInst $region]
      set step [expr {[$tap getOrient] eq "MX" ? 1 : -1}]
      set away 1
    } else {
      set tap [$block findInst clock_tap_$region]
      set away 0
    }
    set input [$tap findITerm A]
    set net [$input getNet]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clock_delay_${region}_${round}_$index
      set inst [odb::dbInst_create $block $master $name]
      set out_net [odb::dbNet_create $block ${name}_net]
      $out_net setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $out_net
      if {$away} {
        $inst setLocation [expr {$x + ($index % 4) * [$master getWidth]}] \
          [expr {$y + $step * (1 + $index / 4) * [$master getHeight]}]
      } else {
        $inst setLocation $x [expr {$y + ($index % 2 == 0 ? 1 : -1) * [$master getHeight]}]
      }
      $inst setPlacementStatus PLACED
      set net $out_net
      incr added
    }
    $input disconnect
    $input connect $net
    set changed 1
  }
  global_connect
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}
report_tap_arrivals final [dict merge [tap_arrivals] [tile_arrivals]]
puts "balance taps: $added delay buffers"
