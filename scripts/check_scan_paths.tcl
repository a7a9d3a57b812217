# ============================================================================
# check_scan_paths.tcl
# Scan port cones behind the functional multicycle paths
# ============================================================================

# Options come in CHECK_ARGS, because openroad passes no arguments to a
# script:
#   -placed FILE    stitched database of one level
#   -plant FILE     Tcl that changes the database first, for a bad case

set options {}
foreach {key value} $::env(CHECK_ARGS) {
  dict set options $key $value
}

set failures 0
proc verdict {ok rule detail} {
  global failures
  puts [format "%-6s %-20s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr failures
  }
}

read_db [dict get $options -placed]
set block [ord::get_db_block]
if {[dict exists $options -plant]} {
  source [dict get $options -plant]
}
puts "database: [dict get $options -placed] ([$block getName])"

# ----------------------------------------------------------------------------
# Cone walks
# ----------------------------------------------------------------------------

# Buffers count 0 inversions, inverters 1, anything else ends the walk.
proc repeater_inversions {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return -1
}

# Loads of a net behind any repeaters, each as {instance pin inversions},
# with {port NAME inversions} for an output port
proc cone_loads {net inversions depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst  [$iterm getInst]
    set stage [repeater_inversions [[$inst getMaster] getName]]
    if {$stage < 0 || $depth >= 64} {
      lappend loads [list $inst [[$iterm getMTerm] getName] $inversions]
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend loads {*}[cone_loads $output [expr {$inversions + $stage}] [expr {$depth + 1}]]
    }
  }
  return $loads
}

# Single driver of a net behind any repeaters, as {instance pin
# inversions}, {port NAME inversions} for an input port, or {} when the
# net has no driver or more than one
proc cone_driver {net inversions depth} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      lappend drivers [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list [$iterm getInst] [[$iterm getMTerm] getName] $inversions]
    }
  }
  if {[llength $drivers] != 1} {
    return {}
  }
  lassign [lindex $drivers 0] inst pin
  if {$inst eq "port" || $depth >= 64} {
    return [lindex $drivers 0]
  }
  set stage [repeater_inversions [[$inst getMaster] getName]]
  if {$stage < 0} {
    return [lindex $drivers 0]
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return [lindex $drivers 0]
  }
  return [cone_driver $input [expr {$inversions + $stage}] [expr {$depth + 1}]]
}

proc describe {end} {
  lassign $end inst pin inversions
  if {$inst eq "port"} {
    return "port $pin"
  }
  return "[$inst getName]/$pin ([[$inst getMaster] getName], $inversions inversions)"
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# Ports in index order
proc scan_ports {block prefix} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match "$prefix\\\[*" [$bterm getName]]} {
      lappend ports [list [port_index [$bterm getName]] $bterm]
    }
  }
  return [lsort -integer -index 0 $ports]
}

# ----------------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------------

# scan_en must reach nothing but the scan mux selects, the clock gates'
# test enables and the tiles' own scan_en pins, each without inversion, so
# that 0 on the port puts every one of them in functional mode and a
# change of scan_en moves only the scan muxes and the gates.
set enable_port [$block findBTerm scan_en]
set enabled {}
set counts  {flop 0 gate 0 block 0}
set stray   {}
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  lappend stray "no scan_en port net"
} else {
  foreach end [cone_loads [$enable_port getNet] 0 0] {
    lassign $end inst pin inversions
    set kind ""
    if {$inst ne "port" && $inversions % 2 == 0} {
      set master [$inst getMaster]
      if {$pin eq "SE" && [string match SDFH* [$master getName]]} {
        set kind flop
      } elseif {$pin eq "SE" && [string match ICG* [$master getName]]} {
        set kind gate
      } elseif {$pin eq "scan_en" && [$master isBlock]} {
        set kind block
      }
    }
    if {$kind eq ""} {
      lappend stray [describe $end]
    } else {
      dict incr counts $kind
      dict set enabled [$inst getName] 1
    }
  }
}
verdict [expr {![llength $stray] && [dict size $enabled] > 0}] "scan_en loads" \
  [expr {[llength $stray] ? "[llength $stray] other loads, first: [lindex $stray 0]" : \
    "[dict get $counts flop] flop SE, [dict get $counts gate] clock gate SE, [dict get $counts block] block scan_en pins"}]

# ----------------------------------------------------------------------------
# scan_in
# ----------------------------------------------------------------------------

# Each scan_in port must reach only SI pins of scan flops, or a block's
# scan_in pins, whose SE or scan_en pin is on scan_en above. A port that
# drives nothing is a fault, because an open chain proves nothing.
set ports [scan_ports $block scan_in]
set stray {}
set sinks {flop 0 block 0}
foreach item $ports {
  set bterm [lindex $item 1]
  set net   [$bterm getNet]
  set ends  {}
  if {$net ne "NULL"} {
    set ends [cone_loads $net 0 0]
  }
  if {![llength $ends]} {
    lappend stray "[$bterm getName] drives nothing"
  }
  foreach end $ends {
    lassign $end inst pin
    set kind ""
    if {$inst ne "port" && [dict exists $enabled [$inst getName]]} {
      set master [$inst getMaster]
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        set kind flop
      } elseif {[string match {scan_in\[*} $pin] && [$master isBlock]} {
        set kind block
      }
    }
    if {$kind ne ""} {
      dict incr sinks $kind
    } elseif {$inst ne "port" && ($pin eq "SI" || [string match {scan_in\[*} $pin])} {
      lappend stray "[$bterm getName] -> [describe $end], not enabled by scan_en"
    } else {
      lappend stray "[$bterm getName] -> [describe $end]"
    }
  }
}
verdict [expr {![llength $stray] && [llength $ports] > 0}] "scan_in loads" \
  [expr {[llength $stray] ? "[llength $stray] faults, first: [lindex $stray 0]" : \
    "[llength $ports] ports to [dict get $sinks flop] flop SI and [dict get $sinks block] block scan_in pins"}]

# ----------------------------------------------------------------------------
# scan_out
# ----------------------------------------------------------------------------

# Each scan_out port must be driven, through repeaters at most, by one
# scan flop's QN or one block's scan_out pin.
set ports [scan_ports $block scan_out]
set stray {}
set sources {flop 0 block 0}
foreach item $ports {
  set bterm [lindex $item 1]
  set net   [$bterm getNet]
  set end   {}
  if {$net ne "NULL"} {
    set end [cone_driver $net 0 0]
  }
  set kind  ""
  if {[llength $end]} {
    lassign $end inst pin
    if {$inst ne "port"} {
      set master [$inst getMaster]
      if {$pin eq "QN" && [string match SDFH* [$master getName]]} {
        set kind flop
      } elseif {[string match {scan_out\[*} $pin] && [$master isBlock]} {
        set kind block
      }
    }
  }
  if {$kind ne ""} {
    dict incr sources $kind
  } elseif {[llength $end]} {
    lappend stray "[describe $end] -> [$bterm getName]"
  } else {
    lappend stray "[$bterm getName] has no single driver"
  }
}
verdict [expr {![llength $stray] && [llength $ports] > 0}] "scan_out drivers" \
  [expr {[llength $stray] ? "[llength $stray] faults, first: [lindex $stray 0]" : \
    "[llength $ports] ports from [dict get $sources flop] flop QN and [dict get $sources block] block scan_out pins"}]

if {$failures} {
  puts "SCAN PATHS FAIL: $failures rules broken"
  exit 1
}
puts "SCAN PATHS PASS"
