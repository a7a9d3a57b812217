# ============================================================================
# check_bus.tcl
# Pass-through bus stages and pin order of the top
# ============================================================================

# Options come in BUS_CHECK_ARGS, because openroad passes no arguments to
# a script:
#   -layout FILE     placed or routed top, .odb or .def
#   -netlist FILE    Verilog netlist, required with a DEF
#   -config FILE     level settings (default flow/tulle_rdr/config.tcl)

set options {-config flow/tulle_rdr/config.tcl -netlist ""}
foreach {key value} $::env(BUS_CHECK_ARGS) {
  dict set options $key $value
}

set failures 0
proc verdict {ok rule detail} {
  global failures
  puts [format "%-6s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7
source [dict get $options -config]
source flow/tulle_rdr/query.tcl

set layout [dict get $options -layout]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt $place_vts {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {[dict get $options -netlist] eq ""} {
    puts "FAIL   a DEF needs -netlist"
    exit 1
  }
  read_verilog [dict get $options -netlist]
  link_design $top
  read_def -floorplan_initialize $layout
}

# Buffers and inverters are told apart by their Liberty function.
foreach tag {L R SL} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${tag}VT_SS_nldm_220122.lib.gz
}

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Flop stages
# ----------------------------------------------------------------------------

# Loads that carry data, leaving out the scan inputs of registers and the
# scan_out ports, which the chains may hang on any register output
proc data_loads {net} {
  set found {}
  foreach load [loads_through_repeaters $net] {
    lassign $load object inversions
    if {[string match *dbITerm* $object] && [is_register [$object getInst]]
        && [[$object getMTerm] getName] in {SI SE}} {
      continue
    }
    if {[string match *dbBTerm* $object] && [string match scan_out* [$object getName]]} {
      continue
    }
    lappend found $load
  }
  return $found
}

# The register that a load list reaches on its data pin, with the
# inversions up to it and through its own output, or a fault message
proc next_register {loads} {
  if {[llength $loads] != 1} {
    return [list "" 0 "[llength $loads] loads"]
  }
  lassign [lindex $loads 0] object inversions
  if {![string match *dbITerm* $object]} {
    return [list "" 0 "reaches port [$object getName]"]
  }
  set inst [$object getInst]
  if {![is_register $inst]} {
    return [list "" 0 "reaches [$inst getName] ([[$inst getMaster] getName]), not a register"]
  }
  if {[[$object getMTerm] getName] ne "D"} {
    return [list "" 0 "reaches [$inst getName]/[[$object getMTerm] getName]"]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set inverted [expr {[[$iterm getMTerm] getName] eq "QN"}]
      return [list $iterm [expr {$inversions + $inverted}] ""]
    }
  }
  return [list "" 0 "[$inst getName] drives nothing"]
}

set width      0
set stage_bad  {}
set registers  {}
foreach bterm [$block getBTerms] {
  if {[regexp {^bus_in_(data\[\d+\]|valid)$} [$bterm getName] -> bit]} {
    incr width
    set out [$block findBTerm bus_out_$bit]
    if {$out eq "NULL"} {
      lappend stage_bad "bus_out_$bit is missing"
      continue
    }
    set inversions 0
    set loads [data_loads [$bterm getNet]]
    set fault ""
    foreach stage {1 2} {
      lassign [next_register $loads] output added fault
      if {$fault ne ""} {
        set fault "stage $stage: $fault"
        break
      }
      lappend registers [[$output getInst] getName]
      incr inversions $added
      set loads [data_loads [$output getNet]]
    }
    if {$fault eq ""} {
      if {[llength $loads] != 1 || [lindex $loads 0 0] ne $out} {
        set fault "stage 2 does not drive bus_out_$bit alone"
      } elseif {([lindex $loads 0 1] + $inversions) % 2} {
        set fault "inverted"
      }
    }
    if {$fault ne ""} {
      lappend stage_bad "bus_in_$bit: $fault"
    }
  }
}
set shared [expr {[llength $registers] - [llength [lsort -unique $registers]]}]
verdict [expr {$width == 513}] "bus width" "$width bits"
verdict [expr {![llength $stage_bad] && !$shared}] "two flop stages" \
  [expr {[llength $stage_bad] ? "[llength $stage_bad] bits fail, first: [lindex $stage_bad 0]" : \
    ($shared ? "$shared registers serve two bits" : "[llength $registers] registers, two per bit")}]

# ----------------------------------------------------------------------------
# Pin order and position
# ----------------------------------------------------------------------------

# Expected order, west to east: data bits 0 to 511, then the valid
proc expected_order {side} {
  set names {}
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend names "bus_${side}_data\[$bit\]"
  }
  lappend names bus_${side}_valid
  return $names
}

set third_low  [expr {[$die xMin] + [$die dx] / 3.0}]
set third_high [expr {[$die xMin] + 2.0 * [$die dx] / 3.0}]
foreach {side edge} {in north out south} {
  set placed {}
  set off_edge {}
  foreach name [expected_order $side] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend off_edge "$name unplaced"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    if {!$on_edge} {
      lappend off_edge "$name not on the $edge edge"
    }
    lappend placed [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set sorted [lsort -integer -index 1 $placed]
  set order_ok [expr {[llength $placed] == 513}]
  for {set index 0} {$order_ok && $index < 513} {incr index} {
    if {[lindex $sorted $index 0] ne [lindex $placed $index 0]
        || ($index > 0 && [lindex $sorted $index 1] == [lindex $sorted [expr {$index - 1}] 1])} {
      set order_ok 0
      set first_wrong "[lindex $placed $index 0] is not pin [expr {$index + 1}] from the west"
    }
  }
  set west [to_um [lindex $sorted 0 1]]
  set east [to_um [lindex $sorted end 1]]
  verdict [expr {![llength $off_edge]}] "bus_$side edge" \
    [expr {[llength $off_edge] ? [lindex $off_edge 0] : "513 pins on the $edge edge"}]
  verdict $order_ok "bus_$side order" \
    [expr {$order_ok ? "bit 0 west, valid east" : $first_wrong}]
  verdict [expr {$west >= [to_um $third_low] && $east <= [to_um $third_high]}] "bus_$side middle third" \
    [format "%.3f to %.3f um, third %.3f to %.3f um" $west $east [to_um $third_low] [to_um $third_high]]
}

puts [expr {$failures ? "BUS CHECK FAIL ($failures)" : "BUS CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
