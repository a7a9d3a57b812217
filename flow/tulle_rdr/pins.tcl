# ============================================================================
# pins.tcl
# Top level pin placement by edge
# ============================================================================

# Sourced by floorplan.tcl once the tiles and memories are placed

set side_track_pitch   0.048
set side_track_offset  0.012
set bus_track_pitch    0.064
set bus_track_offset   0.016

# Places names along the west or east edge from north to south, centred on
# y_centre, one pin every side_pin_step tracks of the horizontal pin layer
proc place_side_group {names side y_centre} {
  global die_width pin_depth pin_layer_horizontal side_pin_step side_track_pitch side_track_offset
  set pitch [expr {$side_pin_step * $side_track_pitch}]
  set first [expr {$y_centre + ([llength $names] - 1) * $pitch / 2.0}]
  set first [expr {$side_track_offset + floor(($first - $side_track_offset) / $side_track_pitch) * $side_track_pitch}]
  set x [expr {$side eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
  set y $first
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

proc scan_pair {chain} {
  return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Each tile's chains come out beside its own row, the top's chains and the
# mask stream at the spine.
set north_scan {}
set south_scan {}
foreach tile $tiles {
  set index [name_index $tile]
  for {set chain 0} {$chain < 7} {incr chain} {
    if {$index < 8} {
      lappend north_scan {*}[scan_pair [expr {17 + 7 * $index + $chain}]]
    } else {
      lappend south_scan {*}[scan_pair [expr {17 + 7 * $index + $chain}]]
    }
  }
}

set spine_group {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend spine_group {*}[scan_pair $chain]
}
for {set bit 127} {$bit >= 64} {incr bit -1} {
  lappend spine_group "msk_data\[$bit\]"
}
lappend spine_group msk_ready msk_valid msk_first clk rst_n scan_en
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend spine_group "msk_data\[$bit\]"
}
for {set chain 9} {$chain < 17} {incr chain} {
  lappend spine_group {*}[scan_pair $chain]
}

place_side_group $north_scan  west [expr {$spine_top + $tile_height / 2}]
place_side_group $spine_group west $spine_centre
place_side_group $south_scan  west [expr {$margin + $tile_height / 2}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

set render_group {rnd_ready rnd_valid rnd_last}
lappend render_group "rnd_kind\[1\]" "rnd_kind\[0\]"
for {set bit 95} {$bit >= 0} {incr bit -1} {
  lappend render_group "rnd_data\[$bit\]"
}
place_side_group $render_group east $spine_centre

# ----------------------------------------------------------------------------
# Pass-through bus
# ----------------------------------------------------------------------------

# Both edges carry the bus in the same order and at the same x, centred on
# the centre column, which lies inside the middle third of the edge.
set bus_pitch [expr {$bus_pin_step * $bus_track_pitch}]
set bus_span  [expr {512 * $bus_pitch}]
if {$bus_span > $centre_width - 2 * $macro_halo} {
  fail "the bus pins need [format %.2f $bus_span] um, the centre column is [format %.2f $centre_width] um"
}
set bus_first [expr {($centre_left + $centre_right - $bus_span) / 2}]
set bus_first [expr {$bus_track_offset + ceil(($bus_first - $bus_track_offset) / $bus_track_pitch) * $bus_track_pitch}]

foreach {side y} [list in [expr {$die_height - $pin_depth / 2}] out [expr {$pin_depth / 2}]] {
  set x $bus_first
  foreach name [bus_pin_order $side] {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
      -pin_size [list 0.032 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $bus_pitch}]
  }
}
