# ============================================================================
# setup.tcl
# Session set-up shared by every OpenROAD stage
# ============================================================================

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set kit     $::env(FLOW_HOME)/platforms/asap7

source $::env(CONFIG)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Read an SDC with its messages kept in the log, and fail on any warning
# that marks a constraint as matching nothing.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set status [catch {uplevel #0 [list read_sdc $file]} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$file: $message"
  }
  set misses [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|no valid objects).*$} $text]
  if {[llength $misses]} {
    fail "$file matches nothing in [llength $misses] places, first: [lindex $misses 0]"
  }
}

# Scan inputs are open until the chains are stitched, so the floorplan
# passes open_pins (for example */SI) over.
proc check_constrained {report {open_pins ""}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops -generated_clocks
  set text [utl::redirectStringEnd]
  set handle [open $report w]
  puts $handle $text
  close $handle

  set faults {}
  set heading ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set heading $line
      if {![regexp {unconstrained endpoint} $line] || $open_pins eq ""} {
        lappend faults $line
      }
    } elseif {$open_pins eq "" || ![string match $open_pins [string trim $line]]} {
      lappend faults "$heading [string trim $line]"
    }
  }
  if {[llength $faults]} {
    fail "check_setup is not clean, see $report: [lindex $faults 0]"
  }
}

# Every macro must be placed and fixed inside the core and clear of the
# others. Orientations are the floorplan check's business.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other other_box} $macro_boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin of every instance must be on a net, and each supply
# net must have a pin and a grid without open shapes.
proc check_supplies {reports} {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "FLOW-ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
  }

  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      fail "$net does not exist"
    }
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
      fail "$net has no supply pin"
    }
    if {[catch {check_power_grid -net $net -error_file $reports/pdn_$net.rpt} message]} {
      fail "$net grid: $message"
    }
  }
}

proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set flavour_tags {L LVT R RVT SL SLVT}

# The kit's SIMPLE libraries carry timing groups on output pins, which the
# reader reports line by line and then ignores.
suppress_message STA 1212

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $place_vts {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

foreach vt $place_vts {
  set name [dict get $flavour_tags $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
# A macro view named with CORNER is read at the session's corner.
foreach lib $macro_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}
