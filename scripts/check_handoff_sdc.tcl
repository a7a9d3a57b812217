# ============================================================================
# check_handoff_sdc.tcl
# Slack of a hand-off SDC against the committed one
# ============================================================================

# Options come in CHECK_ARGS, because sta passes no arguments to a script.
# The committed side runs in openroad on the routed database and reads the
# committed SDC as sign-off does. The handoff side runs in sta on the
# routed netlist, reads the written SDC alone, and compares.
set options {
  -side       committed
  -level      rdr_tile
  -mode       func
  -corner     SS
  -odb        build/rdr_tile/6_final.odb
  -netlist    build/rdr_tile/6_final.v
  -spef       build/rdr_tile/6_final.spef
  -sdc        build/rdr_tile/final_views/rdr_tile.func.sdc
  -tile_models build/rdr_tile/final_views
  -figures    build/checks/handoff/sdc/rdr_tile/committed_func_SS.txt
  -out        build/checks/handoff/sdc/rdr_tile
  -margin_ps  1.0
}

proc stop {message} {
  puts "FAIL   $message"
  puts "HANDOFF SDC CHECK FAIL"
  exit 1
}

if {![info exists ::env(CHECK_ARGS)]} {
  stop "CHECK_ARGS is not set"
}
foreach {key value} $::env(CHECK_ARGS) {
  if {![dict exists $options $key]} {
    stop "unknown option $key"
  }
  dict set options $key $value
}
dict for {key value} $options {
  set [string range $key 1 end] $value
}
if {$side ni {committed handoff}} {
  stop "unknown side $side"
}
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}

source flow/$level/config.tcl
# The top reads the tile models of the tile's rebuild, as sign-off does.
if {[info exists tile_views]} {
  set macro_libs [string map [list $tile_views/ $tile_models/] $macro_libs]
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's clock gates lose the enable condition of their falling arc in a
# run-time copy, as in sign-off, so that shift mode keeps the gated clocks.
set flavour_tags {L LVT R RVT SL SLVT}
set libraries {}
set register_libs {}
foreach vt $place_vts {
  set name [dict get $flavour_tags $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $kit/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
  }
  lappend register_libs $kit/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  lappend libraries [string map [list CORNER $corner] $lib]
}
if {$side eq "committed"} {
  set inputs [concat $libraries $register_libs [list $odb $spef]]
} else {
  set inputs [concat $libraries $register_libs [list $netlist $spef $sdc $figures]]
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing $file"
  }
}
file mkdir $out/liberty_$corner

suppress_msg 1212
foreach lib $libraries {
  read_liberty $lib
}
foreach lib $register_libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $out/liberty_$corner/[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read fails, an object that matches nothing
# among them.
proc read_constraints {command} {
  if {[info commands ::utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
    set status [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
  }
  if {$status} {
    stop "$command: $message"
  }
  set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $text]
  if {[llength $warnings]} {
    stop "[llength $warnings] warnings while reading the constraints, first: [lindex $warnings 0]"
  }
}

if {$side eq "committed"} {
  read_db $odb
  read_spef $spef

  # As sign-off's timing sessions: the tree built, the committed SDC
  # sourced from the project's root, every clock propagated, and the
  # parasitics read again after it.
  set ::SIGNOFF_MODE   $mode
  set ::SIGNOFF_CORNER $corner
  set ::SIGNOFF_ROLE   [dict get {SS slow FF fast} $corner]
  set ::clock_tree_built 1
  set sdc constraints/$level.$mode.sdc
  read_constraints [list source $sdc]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_spef $spef
} else {
  read_verilog $netlist
  link_design $top
  if {![sta::network_is_linked]} {
    stop "$top does not link"
  }
  read_spef $spef

  # The written SDC must stand alone: it is read as it is, and nothing of
  # sign-off's installation may be loaded after it.
  read_constraints [list read_sdc $sdc]
  if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    stop "sign-off's SDC helpers are loaded in the handoff session"
  }
}

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc slack {object min_max} {
  set value [get_property $object slack_$min_max]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.2f $value]
}

set figures_now {}
foreach {check min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  if {abs($worst) > 1e20} {
    set worst -
  } else {
    set worst [format %.2f $worst]
  }
  dict set figures_now "worst $check" $worst
}
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set pin [sta::find_pin $name]
  dict set figures_now "$direction $name setup" [slack $pin max]
  dict set figures_now "$direction $name hold" [slack $pin min]
  incr ports
}
puts "handoff sdc: $side side, $level $mode $corner, $ports ports"

if {$side eq "committed"} {
  file mkdir [file dirname $figures]
  set handle [open $figures w]
  puts $handle "# Generated by scripts/check_handoff_sdc.tcl from $sdc on $odb and $spef, $mode $corner"
  dict for {key value} $figures_now {
    puts $handle [list $key $value]
  }
  close $handle
  puts "HANDOFF SDC CHECK COMMITTED DONE"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set reference {}
set handle [open $figures]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} count] || $count != 2} {
    close $handle
    stop "unparsed line in $figures: $line"
  }
  dict set reference {*}$line
}
close $handle
if {[dict size $reference] != [dict size $figures_now]} {
  stop "[dict size $reference] figures in $figures, [dict size $figures_now] on the handoff side"
}

proc differs {committed written margin} {
  if {$committed eq "-" || $written eq "-"} {
    return [expr {$committed ne $written}]
  }
  return [expr {abs($written - $committed) > $margin}]
}

set failed 0
foreach key {"worst setup" "worst hold"} {
  set committed [dict get $reference $key]
  set written [dict get $figures_now $key]
  set verdict [expr {[differs $committed $written $margin_ps] ? "FAIL" : "pass"}]
  puts [format "%-6s %-12s %s %s  committed %8s ps  handoff %8s ps" $verdict $key $mode $corner $committed $written]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

# Port slacks are held to the same margin, so that a budget or exception
# that moves no worst path still shows.
set port_faults {}
set largest 0.0
dict for {key committed} $reference {
  if {[string match "worst *" $key]} {
    continue
  }
  if {![dict exists $figures_now $key]} {
    stop "no figure '$key' on the handoff side"
  }
  set written [dict get $figures_now $key]
  if {[differs $committed $written $margin_ps]} {
    lappend port_faults [list $key $committed $written]
  } elseif {$committed ne "-"} {
    set largest [expr {max($largest, abs($written - $committed))}]
  }
}
foreach fault [lrange $port_faults 0 9] {
  lassign $fault key committed written
  puts [format "FAIL   port %s %s %s  committed %8s ps  handoff %8s ps" $key $mode $corner $committed $written]
}
if {[llength $port_faults]} {
  puts "FAIL   ports $mode $corner: [llength $port_faults] port slacks differ by more than $margin_ps ps"
  incr failed
} else {
  puts [format "pass   ports %s %s: %d ports, largest difference %.2f ps" $mode $corner $ports $largest]
}

if {$failed} {
  puts "HANDOFF SDC CHECK FAIL"
  exit 1
}
puts "HANDOFF SDC CHECK PASS"
