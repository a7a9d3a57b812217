# ============================================================================
# floorplan.tcl
# Top outline, tile array, macros, pins and bands
# ============================================================================

source flow/tulle_rdr/query.tcl

set block [ord::get_db_block]

# Adds every combinational cell whose loads all lie in the group already,
# so that a group's area counts its registers with their own logic
proc absorb_cones {members} {
  set inside {}
  foreach inst $members {
    dict set inside $inst 1
  }
  set work {}
  set seen {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  for {set next 0} {$next < [llength $work]} {incr next} {
    set net [lindex $work $next]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $inside $inst] || [is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set owned 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set owned 0
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
            set owned 0
          }
        }
      }
      # Each net is looked at once, so a cell whose last load joins later
      # stays outside, which only leaves the group a little smaller.
      if {$owned} {
        dict set inside $inst 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [$iterm getNet]
          }
        }
      }
    }
  }
  return [dict keys $inside]
}

# Instances once each, in name order. The order sets which cells the
# cone absorption above takes, so it must not be that of the handles
# (memory addresses): sorted by handle, the aligner band held 4,910 cells
# in run R19's first start and 4,984 in R20's, from the same netlist.
proc unique {insts} {
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# ----------------------------------------------------------------------------
# Tiles and macros
# ----------------------------------------------------------------------------

set tile_master [[ord::get_db] findMaster rdr_tile]
set tile_width  [to_um [$tile_master getWidth]]
set tile_height [to_um [$tile_master getHeight]]

set tiles [lsort -command {apply {{a b} {expr {[name_index $a] - [name_index $b]}}}} \
  [instances_of rdr_tile]]
set row_buffers [lsort -command {apply {{a b} {expr {[name_index $a] - [name_index $b]}}}} \
  [instances_of fakeram7_64x256]]
proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}
set fifo_macros [by_name [instances_of fakeregfile_128x64]]
set kernel_macro {}
set grid_macros  {}
foreach inst [by_name [instances_of fakeram_256x64]] {
  if {[string match -nocase *kernel* [$inst getName]]} {
    lappend kernel_macro $inst
  } else {
    lappend grid_macros $inst
  }
}
if {[llength $tiles] != 16 || [llength $row_buffers] != 3 || [llength $kernel_macro] != 1
    || [llength $grid_macros] != 2 || [llength $fifo_macros] != 2} {
  fail "expected 16 tiles and 3, 1, 2 and 2 memories, found [llength $tiles],\
    [llength $row_buffers], [llength $kernel_macro], [llength $grid_macros] and [llength $fifo_macros]"
}

# Footprints as placed. Every memory stands upright, because turned a
# quarter its M4 pins lie across the M4 tracks and have no access point.
proc footprint {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
lassign [footprint [lindex $row_buffers 0]] row_buffer_width row_buffer_height
lassign [footprint $kernel_macro]           store_width       store_height
lassign [footprint [lindex $fifo_macros 0]] fifo_width        fifo_height

# ----------------------------------------------------------------------------
# Groups that size the columns
# ----------------------------------------------------------------------------

proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# Spine registers launch every tile input and capture every tile output.
set spine {}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set object [lindex [driver_through_repeaters [$iterm getNet]] 0]
      if {[string match *dbITerm* $object] && [is_register [$object getInst]]} {
        lappend spine [$object getInst]
      }
    } else {
      foreach load [loads_through_repeaters [$iterm getNet]] {
        set object [lindex $load 0]
        if {[string match *dbITerm* $object] && [is_register [$object getInst]]} {
          lappend spine [$object getInst]
        }
      }
    }
  }
}

# Aligner and parser registers by name, and the mask input registers
# behind the msk_* pins
set aligner {}
set parser  {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[regexp "^${aligner_instance}\[./\]" [$inst getName]]} {
    lappend aligner $inst
  }
  if {[regexp "^${parser_instance}\[./\]" [$inst getName]]} {
    lappend parser $inst
  }
}
foreach bterm [port_bits msk_*] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach load [loads_through_repeaters [$bterm getNet]] {
    set object [lindex $load 0]
    if {[string match *dbITerm* $object] && [is_register [$object getInst]]} {
      lappend parser [$object getInst]
    }
  }
}

set spine     [absorb_cones [unique $spine]]
set aligner   [absorb_cones [unique $aligner]]
set parser    [absorb_cones [unique $parser]]
foreach group {spine aligner parser} {
  if {![llength [set $group]]} {
    fail "no cells found for the $group group"
  }
}

# A register that two groups claim stays with the first of them.
set claimed {}
foreach group {spine aligner parser} {
  set kept {}
  foreach inst [set $group] {
    if {![dict exists $claimed $inst]} {
      dict set claimed $inst $group
      lappend kept $inst
    }
  }
  set $group $kept
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set site_width 0.054
set row_height 0.270

# Centre column: two row buffers abreast north of the spine, the third
# beside the kernel store south of it, each with a halo on every side
set centre_width [expr {max(2 * $row_buffer_width, $row_buffer_width + $store_width,
  2 * $store_width) + 4 * $macro_halo}]

# Side columns: at least the minimum width, wider when their own logic
# needs it over the height of the tile rows
set column_height [expr {2 * $tile_height + $spine_min_height}]
set west_width [expr {max($column_min_width,
  [cell_area $parser] / $region_utilization / $column_height)}]
set east_width [expr {2 * $macro_halo + $fifo_width + $column_min_width}]

set tiles_width  [expr {8 * $tile_width + 10 * $tile_channel}]
set width_needed [expr {$west_width + $centre_width + $east_width + $tiles_width}]

# The outline is fixed at 2:1. Spare height goes into the spine and spare
# width into the centre column, where the bus and the spine cross. The
# core stands a few rows inside the die, because pdngen drops the vias of
# a rail that lies on the die edge.
set margin       $core_margin
set die_height   [on_grid [expr {max($column_height + 2 * $margin,
  ($width_needed + 2 * $margin) / $die_aspect)}] $row_height]
set die_width    [expr {$die_aspect * $die_height}]
set core_height  [expr {$die_height - 2 * $margin}]
set core_width   [expr {$die_width - 2 * $margin}]
set spine_height [expr {$core_height - 2 * $tile_height}]
set west_width   [on_grid $west_width $site_width]
set east_width   [on_grid $east_width $site_width]
set centre_width [expr {$core_width - $west_width - $east_width - $tiles_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------

# Tiles 0 to 7 stand in the north row and 8 to 15 in the south row, west to
# east, four each side of the centre column. The south row is mirrored
# about the x axis, so that every pin edge faces the spine.
set west_right   [expr {$margin + $west_width}]
set east_left    [expr {$die_width - $margin - $east_width}]
set centre_left  [expr {$west_right + 4 * $tile_width + 5 * $tile_channel}]
set centre_right [expr {$centre_left + $centre_width}]
set spine_bottom [expr {$margin + $tile_height}]
set spine_top    [expr {$spine_bottom + $spine_height}]
set spine_centre [expr {$die_height / 2.0}]

proc tile_x {slot} {
  global west_right tile_width tile_channel centre_right
  if {$slot < 4} {
    return [expr {$west_right + $tile_channel + $slot * ($tile_width + $tile_channel)}]
  }
  return [expr {$centre_right + $tile_channel + ($slot - 4) * ($tile_width + $tile_channel)}]
}

foreach tile $tiles {
  set index [name_index $tile]
  set slot  [expr {$index % 8}]
  if {$index < 8} {
    place_macro -macro_name [$tile getName] -location [list [tile_x $slot] $spine_top] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list [tile_x $slot] $margin] -orientation MX
  }
}

# ----------------------------------------------------------------------------
# Centre column bands
# ----------------------------------------------------------------------------

set inner_left  [expr {$centre_left + $macro_halo}]
set inner_right [expr {$centre_right - $macro_halo}]
set inner_width [expr {$inner_right - $inner_left}]

proc band_height {area width} {
  global region_utilization row_height
  return [expr {max(2 * $row_height, [on_grid [expr {$area / $region_utilization / $width}] $row_height])}]
}

# The repeater band holds one repeater per bus bit, fixed before global
# placement, at the crossing of the centre column and the spine.
set repeater_master [[ord::get_db] findMaster $bus_repeater]
set repeater_area [expr {[llength [port_bits bus_in_*]] * [to_um [$repeater_master getWidth]]
  * [to_um [$repeater_master getHeight]]}]
set repeater_height [band_height $repeater_area $inner_width]
set aligner_height  [band_height [cell_area $aligner] $inner_width]

set repeater_bottom [on_grid [expr {$spine_centre - $repeater_height / 2}] $row_height]
set repeater_top    [expr {$repeater_bottom + $repeater_height}]
set aligner_half    [on_grid [expr {$aligner_height / 2}] $row_height]
set centre_bottom   [expr {$repeater_bottom - $aligner_half}]
set centre_top      [expr {$repeater_top + $aligner_half}]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories stand in pairs across the centre column, next to the
# spine, the west one mirrored (MY) so that both pin edges (the LEF's west
# edge) face the logic between them. Row buffers 0 and 1 stand north of
# the spine, row buffer 2 and the kernel store south of it, and the grid
# stores below those.
set north_row_buffers {}
set south_row_buffers {}
foreach inst $row_buffers {
  if {[name_index $inst] in $row_buffers_north} {
    lappend north_row_buffers $inst
  } else {
    lappend south_row_buffers $inst
  }
}

set north_floor [expr {$centre_top + $macro_halo}]
place_macro -macro_name [[lindex $north_row_buffers 0] getName] \
  -location [list $inner_left $north_floor] -orientation MY
place_macro -macro_name [[lindex $north_row_buffers 1] getName] \
  -location [list [expr {$inner_right - $row_buffer_width}] $north_floor] -orientation R0

set south_ceiling [expr {$centre_bottom - $macro_halo}]
place_macro -macro_name [[lindex $south_row_buffers 0] getName] \
  -location [list $inner_left [expr {$south_ceiling - $row_buffer_height}]] -orientation MY
place_macro -macro_name [$kernel_macro getName] \
  -location [list [expr {$inner_right - $store_width}] [expr {$south_ceiling - $store_height}]] \
  -orientation R0

set grid_top [expr {$south_ceiling - $row_buffer_height - 2 * $macro_halo}]
place_macro -macro_name [[lindex $grid_macros 0] getName] \
  -location [list $inner_left [expr {$grid_top - $store_height}]] -orientation MY
place_macro -macro_name [[lindex $grid_macros 1] getName] \
  -location [list [expr {$inner_right - $store_width}] [expr {$grid_top - $store_height}]] \
  -orientation R0

# Output queue memories stand in the east column north of the render
# pins, pin edge west towards the gather.
set render_pin_span [expr {[llength [port_bits rnd_*]] * $side_pin_step * 0.048}]
set fifo_x [expr {$die_width - $margin - $macro_halo - $fifo_width}]
set fifo_bottom [expr {$spine_centre + $render_pin_span / 2 + $macro_halo}]
place_macro -macro_name [[lindex $fifo_macros 0] getName] \
  -location [list $fifo_x $fifo_bottom] -orientation R0
place_macro -macro_name [[lindex $fifo_macros 1] getName] \
  -location [list $fifo_x [expr {$fifo_bottom + $fifo_height + 2 * $macro_halo}]] -orientation R0


# ----------------------------------------------------------------------------
# Rows, channels and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut a channel wide beside every macro and a halo deep above and
# below it, which leaves no row in the plain channels between tiles.
cut_rows -halo_width_x $tile_channel -halo_width_y $macro_halo

proc hard_blockage {x_low y_low x_high y_high} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [to_dbu $x_low] [to_dbu $y_low] [to_dbu $x_high] [to_dbu $y_high]]
  return $blockage
}

foreach row_bottom [list $margin $spine_top] {
  set row_top [expr {$row_bottom + $tile_height}]
  hard_blockage $west_right $row_bottom $centre_left $row_top
  hard_blockage $centre_right $row_bottom $east_left $row_top
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The bus stage flops are fixed under their pins before global placement,
# and the rest of the logic is left to timing-driven placement. Only the
# repeater band is fenced, and its group is made when the repeaters
# exist, because the placer diverges on an empty group.
set repeater_band [odb::dbRegion_create $block bus_repeaters]
$repeater_band setRegionType EXCLUSIVE
odb::dbBox_create $repeater_band [to_dbu $inner_left] [to_dbu $repeater_bottom] \
  [to_dbu $inner_right] [to_dbu $repeater_top]

# Spine registers must fit a band along the spine centre line on either
# side of the centre column.
set spine_length [expr {$centre_left - $west_right + $east_left - $centre_right}]
set spine_band [band_height [cell_area $spine] $spine_length]
if {$spine_band > $spine_height} {
  fail "spine registers need a band of $spine_band um, the spine is $spine_height um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/tulle_rdr/pins.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $build/reports/floorplan_top.txt w]
puts $handle [format "%-24s %9.3f x %.3f um" die $die_width $die_height]
puts $handle [format "%-24s %9.3f x %.3f um" tile $tile_width $tile_height]
puts $handle [format "%-24s %9.3f um" "west column" $west_width]
puts $handle [format "%-24s %9.3f um" "centre column" $centre_width]
puts $handle [format "%-24s %9.3f um" "east column" $east_width]
puts $handle [format "%-24s %9.3f um" "tile channel" $tile_channel]
puts $handle [format "%-24s %9.3f um" spine $spine_height]
foreach {name height members} [list \
    "repeater band" $repeater_height {} \
    "aligner band" [expr {2 * $aligner_half}] $aligner \
    "spine band" $spine_band $spine] {
  puts $handle [format "%-24s %9.3f um  %6d cells %9.1f um2" $name $height \
    [llength $members] [cell_area $members]]
}
foreach tile $tiles {
  set box [$tile getBBox]
  puts $handle [format "%-24s %9.3f %9.3f  %s" [$tile getName] [to_um [$box xMin]] \
    [to_um [$box yMin]] [$tile getOrient]]
}
foreach inst [concat $row_buffers $kernel_macro $grid_macros $fifo_macros] {
  set box [$inst getBBox]
  puts $handle [format "%-40s %9.3f %9.3f  %s" [$inst getName] [to_um [$box xMin]] \
    [to_um [$box yMin]] [$inst getOrient]]
}
close $handle
puts [exec cat $build/reports/floorplan_top.txt]
