# ============================================================================
# pre_global.tcl
# Bus stages and repeaters fixed under their pins
# ============================================================================

source flow/tulle_rdr/query.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stage registers by bit
# ----------------------------------------------------------------------------

# Stage 1 is the register that each north pin reaches on its data pin,
# stage 2 the register that drives each south pin.
set stage_one {}
foreach name [bus_pin_order in] {
  set pin [$block findBTerm $name]
  set found {}
  foreach load [loads_through_repeaters [$pin getNet]] {
    set object [lindex $load 0]
    if {[string match *dbITerm* $object] && [is_register [$object getInst]]
        && [[$object getMTerm] getName] eq "D"} {
      lappend found [$object getInst]
    }
  }
  if {[llength $found] != 1} {
    fail "$name reaches [llength $found] stage 1 registers"
  }
  lappend stage_one [list $pin [lindex $found 0]]
}

set stage_two {}
foreach name [bus_pin_order out] {
  set pin [$block findBTerm $name]
  set object [lindex [driver_through_repeaters [$pin getNet]] 0]
  if {![string match *dbITerm* $object] || ![is_register [$object getInst]]} {
    fail "$name is not driven by a register"
  }
  lappend stage_two [list $pin [$object getInst]]
}

# The kit's scan flops have QN only, so synthesis puts an inverter behind
# each stage register. It stands beside its register, and stage 1's takes
# the bus driver cell, because it drives the north half of the bus wire to
# the spine repeater.
proc polarity_inverter {flop} {
  set loads {}
  foreach iterm [[output_net $flop] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [repeater_kind [lindex $loads 0]] ne "inverter"} {
    fail "bus register [$flop getName] does not drive a single inverter"
  }
  return [lindex $loads 0]
}

set driver_master [[ord::get_db] findMaster $bus_driver]
if {$driver_master eq "NULL"} {
  fail "bus driver cell $bus_driver is not in the libraries"
}
set stage_one [lmap pair $stage_one {
  set inverter [polarity_inverter [lindex $pair 1]]
  $inverter swapMaster $driver_master
  list {*}$pair $inverter
}]
set stage_two [lmap pair $stage_two {
  list {*}$pair [polarity_inverter [lindex $pair 1]]
}]

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

proc pin_centre {pin} {
  set box [[lindex [$pin getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Rows that reach across the whole pin span, from the given end of the core
proc band_rows {from_top x_low x_high} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      lappend rows [list $row [$box yMin]]
    }
  }
  if {$from_top} {
    return [lsort -integer -decreasing -index 1 $rows]
  }
  return [lsort -integer -index 1 $rows]
}

# Every bit takes one flop and its inverter on one of the stage rows. The
# rows are filled round robin in bit order, so that each flop stands within
# a few sites of its own pin and the bus runs straight between the stages.
set flop_width [[[lindex $stage_one 0 1] getMaster] getWidth]
set unit_width [expr {$flop_width + [$driver_master getWidth]}]
set pin_pitch  [expr {[pin_centre [lindex $stage_one 1 0]] - [pin_centre [lindex $stage_one 0 0]]}]
set stage_rows [expr {int(ceil($unit_width / ($pin_pitch * $bus_stage_density)))}]
set span_low   [expr {[pin_centre [lindex $stage_one 0 0]] - $flop_width}]
set span_high  [expr {[pin_centre [lindex $stage_one end 0]] + 2 * $unit_width}]

# Tap and end cells that already stand in a row, as sorted intervals
proc row_blockages {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
        && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# Places each {pin instance ...} entry on the given rows, round robin, the
# first instance centred on the pin and the others east of it, fixes them
# there, and returns the largest offset of a first instance from its pin
# in um
proc place_band {entries rows row_count} {
  set site [[[lindex $rows 0 0] getSite] getWidth]
  set worst 0
  for {set index 0} {$index < $row_count} {incr index} {
    set row [lindex $rows $index 0]
    set box [$row getBBox]
    set taken [row_blockages $row]
    set cursor [$box xMin]
    for {set bit $index} {$bit < [llength $entries]} {incr bit $row_count} {
      set insts [lassign [lindex $entries $bit] pin]
      set width 0
      foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
      }
      set wanted [expr {[pin_centre $pin] - [[[lindex $insts 0] getMaster] getWidth] / 2}]
      set x [expr {[$box xMin] + round(($wanted - [$box xMin]) / double($site)) * $site}]
      set x [expr {max($x, $cursor)}]
      foreach interval $taken {
        lassign $interval low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {[$box xMin] + int(ceil(($high - [$box xMin]) / double($site))) * $site}]
        }
      }
      if {$x + $width > [$box xMax]} {
        fail "bus cell [[lindex $insts 0] getName] does not fit its band row"
      }
      set worst [expr {max($worst, abs($x - $wanted))}]
      foreach inst $insts {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
      }
      set cursor $x
    }
  }
  return [to_um $worst]
}

set north_rows [band_rows 1 $span_low $span_high]
set south_rows [band_rows 0 $span_low $span_high]
if {[llength $north_rows] < $stage_rows || [llength $south_rows] < $stage_rows} {
  fail "the centre column has no $stage_rows rows across the bus pins"
}
set north_offset [place_band $stage_one $north_rows $stage_rows]
set south_offset [place_band $stage_two $south_rows $stage_rows]

# ----------------------------------------------------------------------------
# Spine repeaters
# ----------------------------------------------------------------------------

# One repeater per bit stands in the band where the centre column crosses
# the spine, in front of its stage 2 register. It is inserted and fixed
# before global placement, because the placer's own repair otherwise
# buffers the whole 290 um run and leaves those buffers wherever the
# placement puts them (run R10).
set region [$block findRegion bus_repeaters]
if {$region eq "NULL"} {
  fail "the floorplan has no bus_repeaters region"
}
set band [lindex [$region getBoundaries] 0]
set repeater_master [[ord::get_db] findMaster $bus_repeater]
if {$repeater_master eq "NULL"} {
  fail "repeater cell $bus_repeater is not in the libraries"
}

set repeaters {}
foreach entry $stage_two {
  lassign $entry pin flop
  set data_pin [$flop findITerm D]
  set mid_net  [$data_pin getNet]
  set bit      [string map {"\[" "_" "\]" ""} [$pin getName]]
  set repeater [odb::dbInst_create $block $repeater_master bus_repeater_$bit]
  set out_net  [odb::dbNet_create $block bus_repeated_$bit]
  $data_pin disconnect
  $data_pin connect $out_net
  foreach iterm [$repeater getITerms] {
    switch -- [[$iterm getMTerm] getSigType],[[$iterm getMTerm] getIoType] {
      SIGNAL,INPUT  { $iterm connect $mid_net }
      SIGNAL,OUTPUT { $iterm connect $out_net }
    }
  }
  lappend repeaters [list $pin $repeater]
}
global_connect

set repeater_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]
      && [$box xMin] <= $span_low && [$box xMax] >= $span_high} {
    lappend repeater_rows [list $row [$box yMin]]
  }
}
if {![llength $repeater_rows]} {
  fail "the bus_repeaters band has no row across the bus pins"
}
set repeater_offset [place_band $repeaters [lsort -integer -index 1 $repeater_rows] \
  [llength $repeater_rows]]

# ----------------------------------------------------------------------------
# Mask entry registers
# ----------------------------------------------------------------------------

# The mask inputs spend most of their budget outside the block. Registers
# that take a mask input through at most two cells (the landing registers)
# are therefore fixed in the west column beside that input's pin, packed
# from the west edge, and the rest of the parser is left to the placer.
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      set next [output_net $inst]
      if {$next ne "NULL" && [llength [$next getITerms]] <= 4} {
        lappend found {*}[registers_behind $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc pin_middle {pin} {
  set box [[lindex [$pin getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set column_limit [expr {[$core xMin] + [to_dbu $column_min_width]}]
set west_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$core xMin]} {
    lappend west_rows $row
  }
}

set entry_count 0
set entry_offset 0
foreach pin [$block getBTerms] {
  if {![string match msk_* [$pin getName]] || [$pin getIoType] ne "INPUT"} {
    continue
  }
  set pin_y [pin_middle $pin]
  set by_distance [lsort -integer -index 1 [lmap row $west_rows {
    list $row [expr {abs([[$row getBBox] yMin] + [[$row getBBox] dy] / 2 - $pin_y)}]
  }]]
  # in name order, not in that of the handles (memory addresses)
  foreach flop [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [registers_behind [$pin getNet] 2]] {
    if {[$flop getPlacementStatus] ne "NONE"} {
      continue
    }
    set width [[$flop getMaster] getWidth]
    foreach candidate $by_distance {
      set row [lindex $candidate 0]
      if {![info exists row_cursor($row)]} {
        set row_cursor($row) [[$row getBBox] xMin]
        set row_taken($row) [row_blockages $row]
      }
      set site [[$row getSite] getWidth]
      set x $row_cursor($row)
      foreach interval $row_taken($row) {
        lassign $interval low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {[[$row getBBox] xMin] + int(ceil(($high - [[$row getBBox] xMin]) / double($site))) * $site}]
        }
      }
      if {$x + $width > $column_limit} {
        continue
      }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      set row_cursor($row) [expr {$x + $width}]
      set entry_offset [expr {max($entry_offset, [lindex $candidate 1])}]
      incr entry_count
      break
    }
    if {[$flop getPlacementStatus] eq "NONE"} {
      fail "mask entry register [$flop getName] finds no room in the west column"
    }
  }
}

# ----------------------------------------------------------------------------
# Reset registers
# ----------------------------------------------------------------------------

# Each tile has its own reset register, which takes rst_n and drives the
# tile's rst_n pin. Left to the placer, each stood beside its tile, and rst_n
# crossed the die from the west edge within the input budget: run R09 read
# -48.5 ps at global routing on the registers of the far tiles. Fixed in the
# west column beside the rst_n pin, the long wire lies in the register to
# tile path instead, which has the whole cycle less the tile pin's setup.
# The units' and the gather's reset registers take rst_n too, and go into
# the same column: run R11 left the gather's in the centre column, 290 um
# from the pin, and read -4.4 ps of setup at SS on its input path.
#
# Every register that rst_n reaches, directly or through gates, goes into
# that column, with the gates between the pin and it. The mask ready
# register takes rst_n through six gates (its reset from the pin itself,
# so that the last mask beat transfers at the first edge at which rst_n is
# sampled low). Left to the placer in run R22, it and its gates stood
# mid-die beside the parser, about 300 um from the pin: sign-off read
# +4.2 ps at SS on that input path and flat timing -1.0 ps. In the column,
# the long wires are those from the parser into the gates, which are
# register-to-register paths with the whole cycle.
set reset_pin [$block findBTerm rst_n]
if {$reset_pin eq "NULL"} {
  fail "no rst_n port"
}
# The cone of rst_n up to the registers, tiles excluded: the registers
# reached on their data pins and the gates in between, by name.
set reset_cone_limit 16
set reset_gates [dict create]
set reset_registers [dict create]
set frontier [list [$reset_pin getNet]]
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "D"} {
        fail "rst_n reaches [$inst getName] on its [[$iterm getMTerm] getName] pin"
      }
      dict set reset_registers [$inst getName] $inst
      continue
    }
    if {[dict exists $reset_gates [$inst getName]]} {
      continue
    }
    dict set reset_gates [$inst getName] $inst
    if {[dict size $reset_gates] > $reset_cone_limit} {
      fail "the cone of rst_n holds more than $reset_cone_limit gates"
    }
    lappend frontier [output_net $inst]
  }
}
set tile_resets {}
set unit_resets {}
foreach name [lsort [dict keys $reset_registers]] {
  set flop [dict get $reset_registers $name]
  set drives_tile 0
  foreach item [loads_through_repeaters [output_net $flop]] {
    set sink [lindex $item 0]
    if {[string match *dbITerm* $sink] && [[[$sink getInst] getMaster] getName] eq "rdr_tile"} {
      set drives_tile 1
    }
  }
  if {$drives_tile} {
    lappend tile_resets $flop
  } else {
    lappend unit_resets $flop
  }
}
if {[llength $tile_resets] != 16} {
  fail "rst_n reaches [llength $tile_resets] tile reset registers, not 16"
}
if {[llength $unit_resets] != 3} {
  fail "rst_n reaches [llength $unit_resets] other registers (units' and gather's reset, mask ready), not 3"
}
set mask_ready_driver [lindex [driver_through_repeaters [[$block findBTerm msk_ready] getNet]] 0]
if {![string match *dbITerm* $mask_ready_driver]
    || [lsearch -exact $unit_resets [$mask_ready_driver getInst]] < 0} {
  fail "msk_ready is not driven by a register that rst_n reaches"
}
set reset_gate_list [lmap name [lsort [dict keys $reset_gates]] {dict get $reset_gates $name}]
set pin_y [pin_middle $reset_pin]
set by_distance [lsort -integer -index 1 [lmap row $west_rows {
  list $row [expr {abs([[$row getBBox] yMin] + [[$row getBBox] dy] / 2 - $pin_y)}]
}]]
set reset_offset 0
foreach flop [concat $unit_resets $tile_resets $reset_gate_list] {
  set width [[$flop getMaster] getWidth]
  foreach candidate $by_distance {
    set row [lindex $candidate 0]
    if {![info exists row_cursor($row)]} {
      set row_cursor($row) [[$row getBBox] xMin]
      set row_taken($row) [row_blockages $row]
    }
    set site [[$row getSite] getWidth]
    set x $row_cursor($row)
    foreach interval $row_taken($row) {
      lassign $interval low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {[[$row getBBox] xMin] + int(ceil(($high - [[$row getBBox] xMin]) / double($site))) * $site}]
      }
    }
    if {$x + $width > $column_limit} {
      continue
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    set row_cursor($row) [expr {$x + $width}]
    set reset_offset [expr {max($reset_offset, [lindex $candidate 1])}]
    break
  }
  if {[$flop getPlacementStatus] eq "NONE"} {
    fail "reset register or gate [$flop getName] finds no room in the west column"
  }
}

puts [format "bus stages: %d + %d flops and their inverters fixed on %d rows each, at most %.3f and %.3f um off their pins, stage 1 driven by %s" \
  [llength $stage_one] [llength $stage_two] $stage_rows $north_offset $south_offset $bus_driver]
puts [format "bus repeaters: %d %s fixed on %d rows of the spine band, at most %.3f um off their pins" \
  [llength $repeaters] $bus_repeater [llength $repeater_rows] $repeater_offset]
puts [format "mask entry registers: %d fixed in the west column, at most %.3f um from their pin's row" \
  $entry_count [to_um $entry_offset]]
puts [format "reset registers: %d of the tiles and %d others (%s) and %d gates between them and rst_n (%s) fixed in the west column, at most %.3f um from the rst_n pin's row" \
  [llength $tile_resets] [llength $unit_resets] [join [lmap flop $unit_resets {$flop getName}] ", "] \
  [llength $reset_gate_list] [join [lmap gate $reset_gate_list {$gate getName}] ", "] [to_um $reset_offset]]
