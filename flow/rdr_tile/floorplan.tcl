# ============================================================================
# floorplan.tcl
# Tile outline and pin edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $core_utilization}]

# Sixteen tiles stand in two rows of eight beside the fixed columns and the
# spine. The core width w solves 8 W + top_fixed_width = top_aspect x
# (2 H + top_fixed_height) for a tile of W = w + margins, H = area / w + margins.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set margin_x [expr {$margin_left + $margin_right}]
set margin_y [expr {$margin_bottom + $margin_top}]
set b [expr {8 * $margin_x + $top_fixed_width - $top_aspect * (2 * $margin_y + $top_fixed_height)}]
set c [expr {-2 * $top_aspect * $core_area}]
set core_width  [expr {(-$b + sqrt($b * $b - 32 * $c)) / 16}]

# Whole multiples of four sites across and of two rows up
set site_width 0.054
set row_height 0.270
set core_width  [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
set die_width   [expr {$core_width + $margin_x}]
set die_height  [expr {$core_height + $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
    [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $kit/openRoad/make_tracks.tcl

puts [format "tile: %.1f um2 of cells, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin lies on the bottom edge, which faces the spine, in the
# order in which the spine's buses run. Bit 0 of a bus is westmost.
set pin_order {
  scan_in
  win_pixels
  tap_first tap_last tap_valid tap_coef
  rst_n clk scan_en
  node_valid node_tag node_fy node_data
  cfg_strip_x cfg_shift cfg_tile_index
  pix_taken pix_valid pix_data
  scan_out
}

set ordered {}
foreach group $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${group}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
      lappend bits [list [$bterm getName] [expr {$index eq "" ? 0 : $index}]]
    }
  }
  if {![llength $bits]} {
    fail "pin group $group matches no port"
  }
  foreach bit [lsort -integer -index 1 $bits] {
    lappend ordered [lindex $bit 0]
  }
  lappend ordered ""
}
set ordered [lrange $ordered 0 end-1]
if {[llength [lsearch -all -inline -not $ordered ""]] != [llength [$block getBTerms]]} {
  fail "pin order leaves ports out"
}

# Pin slots are every pin_track_step-th track of pin_layer, clear of the
# supply straps, which run on the same layer.
set track_pitch  0.048
set track_offset 0.012
set clearance    0.2
set core_left    $margin_left
set straps {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_left + $core_width} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [expr {$x - $clearance}] [expr {$x + 2 * $strap_width + $strap_spacing + $clearance}]
}
set slots {}
set step [expr {$pin_track_step * $track_pitch}]
set first [expr {$track_offset + ceil($core_left / $track_pitch) * $track_pitch}]
for {set x $first} {$x < $core_left + $core_width} {set x [expr {$x + $step}]} {
  set free 1
  foreach {low high} $straps {
    if {$x > $low && $x < $high} {
      set free 0
    }
  }
  if {$free} {
    lappend slots $x
  }
}
set spare [expr {[llength $slots] - [llength $ordered]}]
if {$spare < 0} {
  fail "[llength $ordered] pins need more than [llength $slots] slots on the bottom edge"
}

set slot [expr {$spare / 2}]
foreach name $ordered {
  if {$name ne ""} {
    place_pin -pin_name $name -layer $pin_layer \
      -location [list [lindex $slots $slot] [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  }
  incr slot
}
