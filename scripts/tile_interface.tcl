# ============================================================================
# tile_interface.tcl
# Tile pin slack on the Liberty view and flat
# ============================================================================

# Options come in TILE_INTERFACE_ARGS, because sta passes no arguments to a
# script. The view role times the top with every tile as its Liberty view,
# the flat role reads the tiles in -tiles as netlists with their SPEF and
# the others as the view.
set options {
  -role          view
  -corner        SS
  -config        flow/tulle_rdr/config.tcl
  -tile_config   flow/rdr_tile/config.tcl
  -top_netlist   build/tulle_rdr/6_final.v
  -top_spef      build/tulle_rdr/6_final.spef
  -tile_netlist  build/rdr_tile/6_final.v
  -tile_spef     build/rdr_tile/6_final.spef
  -tile_lib      build/rdr_tile/final_views/rdr_tile_SS.lib
  -tiles         {}
  -work          build/tile_interface/work
  -out           build/tile_interface/view_SS.tsv
  -reference     {}
}

proc stop {message} {
  puts "FAIL   $message"
  puts "TILE INTERFACE SESSION FAIL"
  exit 1
}

if {![info exists ::env(TILE_INTERFACE_ARGS)]} {
  stop "TILE_INTERFACE_ARGS is not set"
}
foreach {key value} $::env(TILE_INTERFACE_ARGS) {
  if {![dict exists $options $key]} {
    stop "unknown option $key"
  }
  dict set options $key $value
}
dict for {key value} $options {
  set [string range $key 1 end] $value
}

set start [clock seconds]
proc progress {step} {
  puts "interface: $step, [expr {[clock seconds] - $::start}] s"
}

# ----------------------------------------------------------------------------
# Settings and inputs
# ----------------------------------------------------------------------------

if {$role ni {view flat}} {
  stop "unknown role $role"
}
if {$corner ni {SS TT FF}} {
  stop "unknown corner $corner"
}
if {[llength $tiles] == 0} {
  stop "no tiles given"
}
if {$role eq "flat" && $reference eq ""} {
  stop "no port reference given"
}
foreach file [list $config $tile_config] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

source $tile_config
set tile_cell $top
set tile_vts  $place_vts
source $config
set sdc $func_sdc

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavour_tags {L LVT R RVT SL SLVT}
set libs {}
foreach vt [lsort -unique [concat $place_vts $tile_vts]] {
  set name [dict get $flavour_tags $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $kit/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
  }
  lappend libs $kit/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}

# The tile's own view is the one under test, not the one in the config.
foreach lib $macro_libs {
  if {![string match ${tile_cell}_* [file tail $lib]]} {
    lappend libs [string map [list CORNER $corner] $lib]
  }
}
lappend libs $tile_lib

set inputs [concat $libs [list $top_netlist $top_spef $sdc]]
if {$role eq "flat"} {
  lappend inputs $tile_netlist $tile_spef
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing $file"
  }
}
file mkdir $work [file dirname $out]

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}

# A tile read flat gets a module of its own name, so that the other
# instances stay on the Liberty view of the same cell.
set flat_cell ${tile_cell}_flat
set top_copy $top_netlist
if {$role eq "flat"} {
  set handle [open $top_netlist r]
  set text [read $handle]
  close $handle
  foreach instance $tiles {
    set pattern "^(\\s*)$tile_cell (\\\\[string map {[ \\[ ] \\] . \\.} $instance] )"
    if {[regsub -line $pattern $text "\\1$flat_cell \\2" text] != 1} {
      stop "$instance is no $tile_cell instance of $top_netlist"
    }
  }
  set top_copy $work/${top}_[join [lmap instance $tiles {regsub -all {\D} $instance {}}] _].v
  set handle [open $top_copy w]
  puts -nonewline $handle $text
  close $handle

  set handle [open $tile_netlist r]
  set text [read $handle]
  close $handle
  if {[regsub -line "^module $tile_cell \\(" $text "module $flat_cell (" text] != 1} {
    stop "$tile_netlist holds no module $tile_cell"
  }
  set tile_copy $work/$flat_cell.v
  set handle [open $tile_copy w]
  puts -nonewline $handle $text
  close $handle
}

read_verilog $top_copy
if {$role eq "flat"} {
  read_verilog $tile_copy
}
link_design $top
if {![sta::network_is_linked]} {
  stop "$top does not link"
}
foreach instance $tiles {
  set cell [get_cells -quiet $instance]
  set expected [expr {$role eq "flat" ? $flat_cell : $tile_cell}]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $expected} {
    stop "$instance is no $expected instance"
  }
}
progress "netlists linked"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

read_spef $top_spef
if {$role eq "flat"} {
  foreach instance $tiles {
    read_spef -path $instance $tile_spef
  }
}
progress "parasitics read"

# The port budgets of a flat session count from the register that the
# view session chose. The flat tiles' registers move the mean clock
# arrival, by 6 ps at SS and 17 ps at FF with tiles 0 to 3 and 8 to 11
# flat (run R12), and every top port budget with it, which the tiles'
# scan pins showed as up to 26 ps of view error. at_mean_arrival is
# replaced each time the SDC has sourced it.
proc fixed_reference {name args} {
  proc ::at_mean_arrival {clock} "list -clock \$clock -reference_pin \[sta::find_pin [list $name]\]"
}
if {$role eq "flat"} {
  if {[sta::find_pin $reference] in {"" NULL}} {
    stop "port reference $reference is no pin of $top"
  }
  trace add execution source leave [list fixed_reference $reference]
}

# As in flat timing, the tree is built and the flow's free scan enable and
# ideal input drive stay unset, which gives the sign-off form of func.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
if {$role eq "flat"} {
  trace remove execution source leave [list fixed_reference $reference]
} else {
  set chosen [array names ::clock_arrival::chosen]
  if {[llength $chosen] != 1} {
    stop "the SDC chose [llength $chosen] port references"
  }
  puts "interface: port reference [lindex [split [lindex $chosen 0] ,] 1]"
}

# Pin slack is read without clock reconvergence pessimism removal. With
# it, the required time at a pin inside a tile comes from the tile's own
# paths, whose launch shares the tile's clock tree with the capture, so
# an input's pin slack lay up to 75 ps above the worst path through it
# (run R12, SS). The credit on a path across a tile pin lies in the top's
# tree, where both sessions find the same.
set sta_crpr_enabled 0
progress "constraints read"

# ----------------------------------------------------------------------------
# Pin slack
# ----------------------------------------------------------------------------

# Each tile pin is judged at leaf pins that only its own paths reach. An
# input is judged at the pin of the view, or flat at the loads inside the
# tile. An output is judged at its loads outside the tile in both roles.
proc leaf_loads {pin inside instance} {
  set found {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_load] || [$other is_hierarchical]} {
      continue
    }
    set name [get_full_name $other]
    if {[string equal -length [string length $instance/] $instance/ $name] == $inside} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

proc worst {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

set handle [open $out w]
puts $handle [join {pin direction setup_ps hold_ps slew_ps judged_at} \t]
set count 0
foreach instance $tiles {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }

    # The clock pin is listed in the view role for its slew alone, which
    # the tile's clock limit holds.
    if {$port eq "clk"} {
      if {$role eq "view"} {
        puts $handle [join [list $name clock - - [format %.2f [get_property $pin slew_max]] $name] \t]
        incr count
      }
      continue
    }
    set sta_pin [sta::find_pin $name]
    if {$direction eq "input"} {
      set judged [expr {$role eq "view" ? [list $sta_pin] : [leaf_loads $sta_pin 1 $instance]}]
    } else {
      set judged [leaf_loads $sta_pin 0 $instance]
    }

    # An input bit that the tile leaves unused has no load inside, and the
    # view has no arc on it, which the comparison must then also find.
    if {[llength $judged] == 0} {
      puts $handle [join [list $name $direction - - - none] \t]
      incr count
      continue
    }
    set slews {}
    foreach leaf $judged {
      lappend slews [get_property $leaf slew_max]
    }
    set slew [format %.2f [tcl::mathfunc::max {*}$slews]]
    puts $handle [join [list $name $direction [worst $judged slack_max] [worst $judged slack_min] $slew \
      [join [lmap leaf $judged {get_full_name $leaf}] ,]] \t]
    incr count
  }
}
close $handle
progress "$count tile pins written to $out"
puts "TILE INTERFACE SESSION DONE"
