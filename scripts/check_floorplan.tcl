# ============================================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================================

# Options come in CHECK_ARGS, because openroad passes no arguments to a
# script:
#   -placed FILE -floorplan FILE -config FILE
#   -utilization TARGET -utilization_tolerance POINTS
#   -pin_side {PATTERN SIDE}          repeatable, first match wins
#   -top_layer LAYER -supply_layer LAYER
#   -chains PAIRS -chain_max FLOPS -chain_prefix {scan_in scan_out}
#   -slvt_max SHARE
#   -macro_orient {PATTERN {ORIENT ...}}   repeatable
#   -keepout {XL YL XH YH}            repeatable, in um
#   -tile_channels {MASTER MAX}       gaps of up to MAX um between side by
#                                     side instances of MASTER are plain
#                                     channels and hold no cell
#   -plant FILE                       Tcl that changes the database first,
#                                     for a bad case

set options {
  -utilization_tolerance 0.01
  -chain_prefix {scan_in scan_out}
}
set pin_sides    {}
set macro_orient {}
set keepouts     {}
foreach {key value} $::env(CHECK_ARGS) {
  switch -- $key {
    -pin_side     { lappend pin_sides $value }
    -macro_orient { lappend macro_orient $value }
    -keepout      { lappend keepouts $value }
    default       { dict set options $key $value }
  }
}

set failures 0
proc verdict {ok rule detail} {
  global failures
  puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set kit $::env(FLOW_HOME)/platforms/asap7
source [dict get $options -config]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

proc layer_number {name} {
  return [string range $name 1 end]
}
set top_layer [dict get $options -top_layer]
verdict [expr {[layer_number $max_routing] <= [layer_number $top_layer]}] \
  "routing layers" "settings route $min_routing to $max_routing, limit $top_layer"
verdict [expr {$supply_layer eq [dict get $options -supply_layer]}] \
  "supply layer setting" "$supply_layer"
if {[dict exists $options -chains]} {
  verdict [expr {$scan_chains <= [dict get $options -chains] && $scan_chain_max <= [dict get $options -chain_max]}] \
    "chain settings" "$scan_chains own chains of at most $scan_chain_max"
}

# ----------------------------------------------------------------------------
# Floorplan utilization
# ----------------------------------------------------------------------------

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $place_vts {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

proc std_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  return $area
}

# Utilization counts the free core, that is without macros and their halos.
proc free_core_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [$box dx] * double([$box dy])}]
  }
  return $area
}

if {[dict exists $options -floorplan] && [dict exists $options -utilization]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db [dict get $options -floorplan]
  set floorplan [[$floorplan_db getChip] getBlock]
  set utilization [expr {[std_cell_area $floorplan] / [free_core_area $floorplan]}]
  set target [dict get $options -utilization]
  verdict [expr {abs($utilization - $target) <= [dict get $options -utilization_tolerance]}] \
    "floorplan utilization" [format "%.1f %% for a target of %.1f %%" [expr {100 * $utilization}] [expr {100 * $target}]]
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db [dict get $options -placed]
set block [ord::get_db_block]
if {[dict exists $options -plant]} {
  source [dict get $options -plant]
}
set die   [$block getDieArea]

proc pin_side {box die} {
  set sides {}
  if {[$box yMin] == [$die yMin]} { lappend sides bottom south }
  if {[$box yMax] == [$die yMax]} { lappend sides top north }
  if {[$box xMin] == [$die xMin]} { lappend sides left west }
  if {[$box xMax] == [$die xMax]} { lappend sides right east }
  return $sides
}

set misplaced {}
set high_pins {}
set supply_faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    incr signal_pins
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$supply} {
      if {$layer ne [dict get $options -supply_layer]} {
        lappend supply_faults "$name on $layer"
      }
      continue
    }
    if {[layer_number $layer] > [layer_number $top_layer]} {
      lappend high_pins "$name on $layer"
    }
    set wanted ""
    foreach rule $pin_sides {
      if {[string match [lindex $rule 0] $name]} {
        set wanted [lindex $rule 1]
        break
      }
    }
    if {$wanted eq "" || $wanted ni [pin_side $box $die]} {
      lappend misplaced "$name not on the $wanted edge"
    }
  }
}
verdict [expr {![llength $misplaced]}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first: [lindex $misplaced 0]" : "$signal_pins signal pins"}]
verdict [expr {![llength $high_pins]}] "pin layers" \
  [expr {[llength $high_pins] ? [lindex $high_pins 0] : "at or below $top_layer"}]
set supply_pins [expr {[llength [[$block findNet VDD] getBTerms]] && [llength [[$block findNet VSS] getBTerms]]}]
verdict [expr {$supply_pins && ![llength $supply_faults]}] "supply pins" \
  [expr {[llength $supply_faults] ? [lindex $supply_faults 0] : "VDD and VSS on [dict get $options -supply_layer]"}]

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach rule $macro_orient {
    if {[string match [lindex $rule 0] [$inst getName]]} {
      verdict [expr {[$inst getOrient] in [lindex $rule 1]}] "macro orientation" \
        "[$inst getName] [$inst getOrient]"
      break
    }
  }
}

# Plain channels between neighbouring tiles of one row
if {[dict exists $options -tile_channels]} {
  lassign [dict get $options -tile_channels] channel_master channel_max
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set widths {}
  dict for {row boxes} $rows {
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes [expr {$i - 1}]] - left_edge yl yh
      set right_edge [lindex $boxes $i 0]
      set gap [expr {$right_edge - $left_edge}]
      if {$gap <= $channel_max} {
        lappend keepouts [list $left_edge $yl $right_edge $yh]
        lappend widths [format %.2f $gap]
      }
    }
  }
  verdict [expr {[llength $widths] > 0}] "plain channels" \
    "[llength $widths] between $channel_master instances, widths [lsort -unique -real $widths] um"
}

foreach keepout $keepouts {
  lassign $keepout xl yl xh yh
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $xh && [um [$box xMax]] > $xl && [um [$box yMin]] < $yh && [um [$box yMax]] > $yl} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "keep-out" "$keepout holds $intruders cells"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its own scan_in port through SI and QN to a
# scan_out port. Repair may have put buffers or inverters on the way, and
# a macro's chain continues from its scan_out pin of the same index. The
# search goes breadth first through buffers and inverters and prefers a
# scan pin or scan_out port to any other port, because the last flop of a
# chain can also drive a functional output (a bus stage 2 flop drives its
# bus_out pin), and long wire repair puts several buffers on the way to
# scan_out.
proc scan_successor {net depth} {
  set frontier [list $net]
  set fallback {}
  for {set level 0} {$level <= 16 && [llength $frontier]} {incr level} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          if {[string match {scan_out*} [$bterm getName]]} {
            return [list port [$bterm getName]]
          }
          if {![llength $fallback]} {
            set fallback [list port [$bterm getName]]
          }
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet]]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> k]} {
          return [list macro [[$inst findITerm "scan_out\[$k\]"] getNet]]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set frontier $next
  }
  return $fallback
}

proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set length 0
  while {$length < 100000} {
    lassign [scan_successor $net 0] kind next
    switch -- $kind {
      port    { return [list $length $next] }
      flop    { incr length }
      macro   { }
      default { return [list $length ""] }
    }
    if {$next eq "NULL"} {
      return [list $length ""]
    }
    set net $next
  }
  return [list $length ""]
}

if {[dict exists $options -chains]} {
  lassign [dict get $options -chain_prefix] in_prefix out_prefix
  set total 0
  set lengths {}
  for {set k 0} {$k < [dict get $options -chains]} {incr k} {
    lassign [trace_chain $block "$in_prefix\[$k\]"] length end
    lappend lengths $length
    incr total $length
    verdict [expr {$end eq "$out_prefix\[$k\]" && $length <= [dict get $options -chain_max] && $length > 0}] \
      "chain $k" "$length flops, ends at [expr {$end eq "" ? "nothing" : $end}]"
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  verdict [expr {$total == $flops}] "every flop on a chain" "$total of $flops"
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The functional constraints relax the scan ports' paths, which is safe
# only while they carry no functional data: every load of a scan_in port
# must be an SI pin or a block's scan_in pin, and every scan_out port must
# be driven by a flop's QN or a block's scan_out pin, through buffers or
# inverters at most.
proc port_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && $depth < 64} {
      lappend loads {*}[port_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc port_driver {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && $depth < 64} {
      return [port_driver [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
    return [list $inst [[$iterm getMTerm] getName]]
  }
  return {}
}

if {[dict exists $options -chains]} {
  lassign [dict get $options -chain_prefix] in_prefix out_prefix
  set in_tag  "$in_prefix\["
  set out_tag "$out_prefix\["
  set stray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[string equal -length [string length $in_tag] $in_tag $name]} {
      foreach load [port_loads $net 0] {
        lassign $load inst pin
        set macro [[$inst getMaster] isBlock]
        if {!($pin eq "SI" || ($macro && [string match {scan_in\[*} $pin]))} {
          lappend stray "$name -> [$inst getName]/$pin"
        }
      }
    } elseif {[string equal -length [string length $out_tag] $out_tag $name]} {
      lassign [port_driver $net 0] inst pin
      if {$inst eq ""} {
        lappend stray "$name has no driver"
      } elseif {!($pin eq "QN" || ([[$inst getMaster] isBlock] && [string match {scan_out\[*} $pin]))} {
        lappend stray "[$inst getName]/$pin -> $name"
      }
    }
  }
  verdict [expr {[llength $stray] == 0}] "scan ports" \
    [expr {[llength $stray] ? "[llength $stray] functional connections, first: [lindex $stray 0]" : "only SI loads and QN drivers"}]
}

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0}]
verdict [expr {$share <= [dict get $options -slvt_max]}] "SLVT share" \
  [format "%d of %d cells, %.1f %%" $slvt $cells [expr {100 * $share}]]

if {$failures} {
  puts "CHECK FAIL: $failures rules broken"
  exit 1
}
puts "CHECK PASS"
