# ============================================================================
# post_cts.tcl
# Hangs each SRAM clock pin on the nearest leaf net of the register tree
# ============================================================================

# A leaf net is the output of a tree buffer that drives register clock
# pins. Each SRAM clock pin that pre_cts.tcl took off gets a driver of its
# own, fed from the net sram_clock_above_leaf levels above a leaf net (the
# leaf net itself at 0), but never from above the tap net of the leaf's
# region (a clock_tap_* buffer's output); of those nets the one whose
# driver stands nearest to the pin. The SRAM is then clocked ahead of the
# registers around it. Timing repair sees it.

set block [ord::get_db_block]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match {clkbuf*} [$inst getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set net [$out getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match {SDF*} [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set driver $inst
  for {set level 0} {$level < $sram_clock_above_leaf && $driver ne ""} {incr level} {
    if {[string match {clock_tap_*} [$driver getName]]} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set driver ""
      break
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set box [$driver getBBox]
  dict set leaf_nets [$net getName] [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves [dict values $leaf_nets]
if {[llength $leaves] == 0} {
  fail "post_cts: the register tree has no leaf buffer"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # A driver of its own beside the pin takes the macro's clock pin load
  # and wire off the tree net, which read 171 ps of wire delay at FF on
  # an output queue memory when the pin hung on that net directly.
  set master [[ord::get_db] findMaster $sram_clock_driver]
  set driver [odb::dbInst_create $block $master sram_clock_driver_[string map {. _} $inst_name]_$pin_name]
  set driven [odb::dbNet_create $block [$driver getName]_net]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $driven
  $iterm connect $driven
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  puts [format "post_cts: %s/%s on %s, driver %.1f um away" $inst_name $pin_name \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# ----------------------------------------------------------------------------
# Tile clock drivers
# ----------------------------------------------------------------------------

# The tree builder's macro branch stops splitting at 15 sinks, so one leaf
# buffer drove four tile clock pins across two tile columns and both tile
# rows, and the pins saw 90 to 216 ps of slew at FF after global routing
# against the views' 45 ps. Each tile gets a driver of its own at its
# clock pin, fed from the net above its leaf, which keeps the tile's
# latency about where the leaf gave it. Leaves left without a load go.
set tile_master [[ord::get_db] findMaster $tile_clock_driver]
set emptied {}
foreach tile [instances_of rdr_tile] {
  set pin  [$tile findITerm clk]
  set leaf_net [$pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    fail "post_cts: [$tile getName]/clk has no driver"
  }
  # The tile trunk (clock_trunk.tcl) has given the tile its driver already.
  if {[string match tile_clock_driver_* [$leaf getName]]} {
    continue
  }
  set feed [[$leaf findITerm A] getNet]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$tile getOrient] eq "MX" ? [$box yMax] : [$box yMin] - [$tile_master getHeight]}]
  set name tile_clock_driver_[name_index $tile]
  set driver [odb::dbInst_create $block $tile_master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $driven
  $pin disconnect
  $pin connect $driven
  $driver setLocation [expr {$x - [$tile_master getWidth] / 2}] $y
  $driver setPlacementStatus PLACED
  lappend emptied $leaf
  puts [format "post_cts: %s/clk on %s, fed from %s" [$tile getName] $name [$feed getName]]
}
# In name order, so that the freed database ids, which later cells take,
# do not follow memory addresses
foreach leaf [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $emptied] {
  set out_net [[$leaf findITerm Y] getNet]
  if {[llength [$out_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $out_net
  }
}
global_connect

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------

# The tree builder's clusters can take a register that stands apart from
# the rest: in run R16 tile_win_pixels[16] hung on a leaf whose BUFx8
# stood 42.9 um away, beside its 17 other sinks, and sign-off read 67.7 ps
# of clock slew at its pin at TT against 60 (10 registers stood 25 to
# 46 um from their leaf driver). Each register farther than
# clock_leaf_reach_um from its leaf driver moves to the nearest other
# leaf net of the same tap whose driver stands nearer to it, while that
# net holds fewer than clock_port_register_net_sinks sinks; one with no
# such net within reach gets a clock_leaf_driver of its own beside it,
# fed from its leaf net. The taps are
# balanced after this (balance_taps.tcl), and the repairs see the moves.
# The registers are looked for on every net of a tap's tree, its branch
# nets included: in run R20 the tree builder hung
# gather_pix_data[539] on a branch net (clknet_2_0_0_..., whose other
# 12 sinks are leaf drivers) 94 um from its BUFx8, and sign-off read
# 90.9 ps of clock slew at its pin at TT; a register moves only to a
# leaf net.
proc register_leaf_nets {{pattern {^clknet_leaf_[0-9]+_(.*)$}}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp $pattern [$net getName] -> tap]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    lappend leaves [list $net $tap [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

set leaves [register_leaf_nets]
set tree_nets [register_leaf_nets {^clknet_(?:leaf_)?[0-9]+(?:_[0-9]+)*_(.*)$}]
set reach [expr {round($clock_leaf_reach_um * [$block getDbUnitsPerMicron])}]
set far 0
set moved 0
set buffered 0
set leaf_master [[ord::get_db] findMaster $clock_leaf_driver]
if {$leaf_master eq "NULL"} {
  fail "post_cts: cell $clock_leaf_driver is not in the libraries"
}
foreach leaf $tree_nets {
  lassign $leaf net tap dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $reach} {
      continue
    }
    incr far
    set best ""
    set best_distance $distance
    foreach other $leaves {
      lassign $other other_net other_tap ox oy
      set other_distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$other_net eq $net || $other_tap ne $tap || $other_distance >= $best_distance
          || [llength [$other_net getITerms]] - 1 >= $clock_port_register_net_sinks} {
        continue
      }
      set best $other_net
      set best_distance $other_distance
    }
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "post_cts: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [expr {$distance / $unit}] [$best getName] [expr {$best_distance / $unit}]]
      set net_now $best
    } else {
      set net_now $net
    }
    if {$best_distance <= $reach} {
      continue
    }
    # No leaf of the tap stands within reach: a driver of its own beside
    # the register takes the long wire's slew at its input.
    set name clock_leaf_driver_$buffered
    incr buffered
    set driver [odb::dbInst_create $block $leaf_master $name]
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    $iterm disconnect
    [$driver findITerm A] connect $net_now
    [$driver findITerm Y] connect $driven
    $iterm connect $driven
    $driver setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    puts [format "post_cts: %s %.1f um from its leaf driver on %s, no leaf of the tap within reach; %s beside it" \
      [$inst getName] [expr {$best_distance / $unit}] [$net_now getName] $name]
  }
}
global_connect
puts "post_cts: $far registers farther than $clock_leaf_reach_um um from their leaf driver, $moved moved, $buffered given a driver"
