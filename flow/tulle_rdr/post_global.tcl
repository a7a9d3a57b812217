# ============================================================================
# post_global.tcl
# One repeater per bus bit where the spine is crossed
# ============================================================================

source flow/tulle_rdr/query.tcl

set block  [ord::get_db_block]
set region [$block findRegion bus_repeaters]
if {$region eq "NULL"} {
  fail "the floorplan has no bus_repeaters region"
}
set group [odb::dbGroup_create $region bus_repeaters]
set band [lindex [$region getBoundaries] 0]
set band_rows [expr {[$band getDY] / [[[lindex [$block getRows] 0] getSite] getHeight]}]

set master [[ord::get_db] findMaster $bus_repeater]
if {$master eq "NULL"} {
  fail "repeater cell $bus_repeater is not in the libraries"
}

proc inside_band {inst} {
  global band
  set box [$inst getBBox]
  return [expr {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]}]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

# Each bit is traced back from its south pin to the stage 2 register and
# on to the stage 1 register. A bit whose path already has a repeater in
# the band is left as it is.
set inserted 0
set kept     0
foreach name [bus_pin_order out] {
  set pin [$block findBTerm $name]
  set stage_two [lindex [driver_through_repeaters [$pin getNet]] 0]
  if {![string match *dbITerm* $stage_two] || ![is_register [$stage_two getInst]]} {
    fail "$name is not driven by a register"
  }
  set data_pin [[$stage_two getInst] findITerm D]
  set mid_net  [$data_pin getNet]

  set buffered 0
  set net $mid_net
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [repeater_kind [$driver getInst]] eq ""} {
      break
    }
    if {[inside_band [$driver getInst]]} {
      set buffered 1
    }
    set net [input_net [$driver getInst]]
  }
  if {$buffered} {
    incr kept
    continue
  }

  # The repeater takes the stage 2 load alone, so that a scan load on the
  # same net stays beside stage 1.
  set bit [string map {"\[" "_" "\]" ""} $name]
  set repeater [odb::dbInst_create $block $master bus_repeater_$bit]
  set out_net  [odb::dbNet_create $block bus_repeated_$bit]
  $data_pin disconnect
  $data_pin connect $out_net
  foreach iterm [$repeater getITerms] {
    switch -- [[$iterm getMTerm] getSigType],[[$iterm getMTerm] getIoType] {
      SIGNAL,INPUT  { $iterm connect $mid_net }
      SIGNAL,OUTPUT { $iterm connect $out_net }
    }
  }
  # Bits take the band rows in turn, so that legalization moves each
  # repeater only a few sites from under its pin.
  set pin_box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
  set row_y [expr {[$band yMin] + ($inserted % $band_rows) * ([$band getDY] / $band_rows)}]
  $repeater setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}] $row_y
  $repeater setPlacementStatus PLACED
  $group addInst $repeater
  incr inserted
}
global_connect

puts [format "bus repeaters: %d inserted, %d bits already buffered in the band" $inserted $kept]
