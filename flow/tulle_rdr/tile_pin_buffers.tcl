# ============================================================================
# tile_pin_buffers.tcl
# A buffer at each tile input pin whose estimated slew is over the target
# ============================================================================

# The tile views hold their input pins to 100 ps of slew, and the repair
# before routing works to that limit less its margin (80 ps). In run R12
# routing then took two tile inputs to 125.0 and 102.6 ps at SS: the
# first (gen_tile[2].u_tile/tap_coef[34]) hung on a 22 fF net whose
# BUFx5 driver stood 64 um away and also fed a second buffer 64 um the
# other way, so the pin saw 37.5 ps of wire delay and the slew grew from
# 66.7 ps at the driver to 125.0 ps at the pin. The estimate after global
# routing lies well under the routed wire on such nets.
#
# Each tile input pin whose slew estimate from global routing exceeds
# tile_pin_slew_target_ps gets a buffer of its own beside the pin, which
# drives only that pin; the long wire then ends at the buffer's input,
# whose limit is the library's. Runs inside an incremental global route
# window, so that the router follows the new nets.

source flow/tulle_rdr/query.tcl

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $tile_pin_buffer]
if {$buffer_master eq "NULL"} {
  fail "tile pin buffers: cell $tile_pin_buffer is not in the libraries"
}

# Each pin to buffer, with its slew, found before any edit
set over {}
set pins 0
set worst 0.0
foreach tile [instances_of rdr_tile] {
  set tile_name [$tile getName]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set pin [get_pins -quiet $tile_name/$pin_name]
    if {$pin eq ""} {
      fail "tile pin buffers: no timing pin $tile_name/$pin_name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      fail "tile pin buffers: no slew at $tile_name/$pin_name"
    }
    incr pins
    set worst [expr {max($worst, $slew)}]
    if {$slew > $tile_pin_slew_target_ps} {
      lappend over [list $iterm $slew]
    }
  }
}
if {$pins == 0} {
  fail "tile pin buffers: no tile input pin found"
}
puts [format "tile pin buffers: %d tile input pins, worst slew estimate %.1f ps, %d over %.1f ps" \
  $pins $worst [llength $over] $tile_pin_slew_target_ps]

set index 0
foreach entry $over {
  lassign $entry iterm slew
  set tile [$iterm getInst]
  set net [$iterm getNet]
  set name tile_pin_buffer_$index
  incr index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType SIGNAL
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $iterm connect $driven
  # Beside the pin, outside the tile; legalization finds the site.
  set pin_box [$iterm getBBox]
  set tile_box [$tile getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$buffer_master getWidth] / 2}]
  set y_pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$y_pin - [$tile_box yMin] < [$tile_box yMax] - $y_pin} {
    set y [expr {[$tile_box yMin] - [$buffer_master getHeight]}]
  } else {
    set y [$tile_box yMax]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "tile pin buffers: %s/%s %.1f ps, %s" [$tile getName] [[$iterm getMTerm] getName] $slew $name]
}
global_connect
puts "tile pin buffers: $index buffers"
