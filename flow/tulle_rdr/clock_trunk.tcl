# ============================================================================
# clock_trunk.tcl
# Clock trunk from the west pin to one tap per floorplan region
# ============================================================================

source flow/tulle_rdr/query.tcl

set block [ord::get_db_block]
set clock_net [$block findNet clk]

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "clock trunk cell $name is not in the libraries"
  }
  return $master
}

# Buffer at (x, y) in um from in_net to a new net, returned
proc trunk_buffer {name master_name in_net x y} {
  global block
  set master [trunk_master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    switch -- [[$iterm getMTerm] getSigType],[[$iterm getMTerm] getIoType] {
      SIGNAL,INPUT  { $iterm connect $in_net }
      SIGNAL,OUTPUT { $iterm connect $out_net }
    }
  }
  $inst setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $out_net
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The tile array gives every boundary: the side columns lie outside it,
# the centre column between its fourth and fifth tile columns and the
# spine between its rows.
set tiles [instances_of rdr_tile]
if {[llength $tiles] != 16} {
  fail "clock trunk: expected 16 tiles, found [llength $tiles]"
}
set die [$block getDieArea]
set die_middle_x [to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set array_west   1e9
set array_east   -1e9
set centre_west  -1e9
set centre_east  1e9
set spine_south  -1e9
set spine_north  1e9
foreach tile $tiles {
  set box [$tile getBBox]
  set x_low  [to_um [$box xMin]]
  set x_high [to_um [$box xMax]]
  set y_low  [to_um [$box yMin]]
  set y_high [to_um [$box yMax]]
  set array_west [expr {min($array_west, $x_low)}]
  set array_east [expr {max($array_east, $x_high)}]
  if {$x_high < $die_middle_x} {
    set centre_west [expr {max($centre_west, $x_high)}]
  } else {
    set centre_east [expr {min($centre_east, $x_low)}]
  }
  if {[$tile getOrient] eq "MX"} {
    set spine_south [expr {max($spine_south, $y_high)}]
  } else {
    set spine_north [expr {min($spine_north, $y_low)}]
  }
}
set spine_y [expr {($spine_south + $spine_north) / 2}]

proc clock_region {x y} {
  global array_west array_east centre_west centre_east spine_south spine_north
  if {$x < $array_west} {
    return west
  } elseif {$x > $array_east} {
    return east
  } elseif {$x >= $centre_west && $x <= $centre_east} {
    if {$y > $spine_north} {
      return north
    } elseif {$y < $spine_south} {
      return south
    }
    return centre
  } elseif {$x < $centre_west} {
    return spine_west
  }
  return spine_east
}

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------

# Every register and tile clock pin still on the clock net is moved to its
# region's tap net. The SRAM clock pins are off the net at this point and
# join the leaves of their region after the tree.
# The bus stages are port registers in a region of their own, so that
# their taps can be timed apart from the logic around them.
set clock_regions {west spine_west centre north south spine_east east}
dict for {region pattern} $clock_named_regions {
  lappend clock_regions $region
}
foreach region $clock_regions {
  set sinks($region) {}
}
set tile_sinks {}
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[[[$iterm getInst] getMaster] getName] eq "rdr_tile"} {
    lappend tile_sinks [list $iterm $x $y]
    continue
  }
  set region [clock_region $x $y]
  dict for {named pattern} $clock_named_regions {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      set region $named
    }
  }
  lappend sinks($region) [list $iterm $x $y]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs on the spine centre line from the clock pin to a hub at
# the die centre, and from the hub one buffered branch goes to each tap,
# along the spine and then up or down the centre column. Branch lengths
# differ by region, so the taps are balanced by delay after the tree.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

proc trunk_path {name in_net x0 y0 x1 y1} {
  global clock_trunk_buffer clock_trunk_spacing
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(ceil($length / $clock_trunk_spacing)) - 1}]
  set net $in_net
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1)}]
    set run_x [expr {abs($x1 - $x0)}]
    if {$distance <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $distance}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run_x)}]
    }
    set net [trunk_buffer ${name}_$index $clock_trunk_buffer $net $x $y]
  }
  return $net
}

# The pin's net keeps only the first trunk buffer.
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root_net [trunk_buffer clock_trunk_root $clock_trunk_buffer $clock_net \
  [expr {$pin_x + 2.0}] $spine_y]
set hub_x [expr {($centre_west + $centre_east) / 2}]
set hub_net [trunk_path clock_trunk_west_arm $root_net [expr {$pin_x + 2.0}] $spine_y $hub_x $spine_y]
set hub_net [trunk_buffer clock_trunk_hub $clock_trunk_buffer $hub_net $hub_x $spine_y]

# ----------------------------------------------------------------------------
# Tile trunk
# ----------------------------------------------------------------------------

# The tiles' registers lie about 205 ps (the tile's Liberty, maximum clock
# tree path at SS) below their clock pin. Hung on the region trees, the
# pins were clocked at 442 to 475 ps at SS on the routed top of run R11,
# and the tile registers about 150 ps after the top's (mean 506 ps), which
# flat timing read as -146.9 ps of setup at the ports. The tile pins
# therefore have a trunk of their own from the root buffer, east along
# the spine centre line, between whose two rows all 16 clock pins face
# it. Each tile's driver stands at its pin and is fed from the trunk
# segment above it; balance_taps.tcl then delays each tile to the top's
# register arrival less the tile's own insertion delay.
set tile_count [llength $tile_sinks]
if {$tile_count != 16} {
  fail "clock trunk: expected 16 tile clock pins, found $tile_count"
}
set tile_east_x -1e9
foreach sink $tile_sinks {
  set tile_east_x [expr {max($tile_east_x, [lindex $sink 1])}]
}
set segments [list [list [expr {$pin_x + 2.0}] $root_net]]
set segment_x [expr {$pin_x + 2.0}]
set segment_net $root_net
set index 1
while {$segment_x + $clock_trunk_spacing < $tile_east_x + $clock_trunk_spacing / 2} {
  set segment_x [expr {$segment_x + $clock_trunk_spacing}]
  set segment_net [trunk_buffer clock_trunk_tiles_$index $clock_trunk_buffer $segment_net $segment_x $spine_y]
  lappend segments [list $segment_x $segment_net]
  incr index
}
set tile_master [trunk_master $tile_clock_driver]
set ::clock_tile_taps {}
foreach sink [lsort -real -index 1 $tile_sinks] {
  lassign $sink iterm x y
  set tile [$iterm getInst]
  set feed ""
  foreach segment $segments {
    if {[lindex $segment 0] <= $x || $feed eq ""} {
      set feed [lindex $segment 1]
    }
  }
  set box [$iterm getBBox]
  set name tile_clock_driver_[name_index $tile]
  set driver [odb::dbInst_create $block $tile_master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $driven
  $iterm disconnect
  $iterm connect $driven
  set driver_y [expr {[$tile getOrient] eq "MX" ? [$box yMax] : [$box yMin] - [$tile_master getHeight]}]
  $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$tile_master getWidth] / 2}] $driver_y
  $driver setPlacementStatus PLACED
  lappend ::clock_tile_taps [list [$tile getName] $name [$feed getName]]
}
puts [format "clock trunk: tiles      %5d pins on %d trunk buffers, east to %.1f um" \
  $tile_count [expr {[llength $segments] - 1}] $tile_east_x]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::clock_tap_nets {}
set ::clock_taps {}
foreach region $clock_regions {
  if {[llength $sinks($region)] == 0} {
    fail "clock trunk: region $region has no clock sink"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks($region) {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set tap_x [expr {$sum_x / [llength $sinks($region)]}]
  set tap_y [expr {$sum_y / [llength $sinks($region)]}]

  # Each branch has a driver of its own at the hub. With the hub buffer
  # driving all nine branches, its net read 104 ps to one branch at FF
  # after global routing, against 37 ps estimated at placement.
  set branch_net [trunk_buffer clock_trunk_${region}_0 $clock_trunk_buffer $hub_net $hub_x $spine_y]
  set branch_net [trunk_path clock_trunk_$region $branch_net $hub_x $spine_y $tap_x $tap_y]
  set tap_net [trunk_buffer clock_tap_$region $clock_tap_buffer $branch_net $tap_x $tap_y]
  foreach sink $sinks($region) {
    [lindex $sink 0] connect $tap_net
  }
  lappend ::clock_tap_nets [$tap_net getName]
  lappend ::clock_taps [list $region clock_tap_$region [$tap_net getName]]
  puts [format "clock trunk: %-10s %5d sinks, tap at (%6.1f, %6.1f) um" $region \
    [llength $sinks($region)] $tap_x $tap_y]
}
global_connect
