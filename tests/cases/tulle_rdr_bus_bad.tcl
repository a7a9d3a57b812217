# ============================================================================
# tulle_rdr_bus_bad.tcl
# Bus faults that check_bus.tcl must catch
# ============================================================================

# Reads BUS_BAD_IN (a placed top) and writes BUS_BAD_OUT with two faults:
# bus_out_data[5] is taken from stage 1, and bus_in_data[0] and [1]
# change places on the north edge.

read_db $::env(BUS_BAD_IN)
set block [ord::get_db_block]

# Stage 2 of bit 5 left out. Stage 1 is found through the port buffer
# that placement puts at the pin.
set out_pin   [$block findBTerm "bus_out_data\[5\]"]
set in_pin    [$block findBTerm "bus_in_data\[5\]"]
set stage_one ""
set net [$in_pin getNet]
while {$stage_one eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D"} {
      set stage_one [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {$stage_one eq ""} {
  puts "bus_in_data\[5\] does not reach a register"
  exit 1
}
foreach iterm [$stage_one getITerms] {
  if {[$iterm isOutputSignal]} {
    $out_pin disconnect
    $out_pin connect [$iterm getNet]
  }
}

# Two north pins swapped
set first  [lindex [[$block findBTerm "bus_in_data\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "bus_in_data\[1\]"] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_coords  [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_coords [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
foreach {name coords} [list "bus_in_data\[0\]" $second_coords "bus_in_data\[1\]" $first_coords] {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin $layer {*}$coords
  $pin setPlacementStatus PLACED
}

write_db $::env(BUS_BAD_OUT)
