# ============================================================================
# check_bus_slew.tcl
# Slew on the routed pass-through bus of the top
# ============================================================================

# Runs in the top's flow session (LEVEL, BUILD_DIR, CONFIG, THREADS) on
# $build/6_final.odb with its SPEF, at the slow corner. BUS_SLEW_SDC may
# name one more SDC to read after the functional one.

source flow/common/setup.tcl
source flow/tulle_rdr/query.tcl

read_db $build/6_final.odb
read_sdc_strict $func_sdc
if {[info exists ::env(BUS_SLEW_SDC)] && $::env(BUS_SLEW_SDC) ne ""} {
  read_sdc_strict $::env(BUS_SLEW_SDC)
}
read_spef $build/6_final.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bus nets
# ----------------------------------------------------------------------------

# Every net from a bus_in pin through both stages to its bus_out pin,
# repeaters included. A register's data pin ends a stage.
proc bus_path_nets {net stages} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repeater_kind $inst] ne ""} {
      lappend found {*}[bus_path_nets [output_net $inst] $stages]
    } elseif {$stages > 0 && [is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found {*}[bus_path_nets [output_net $inst] [expr {$stages - 1}]]
    }
  }
  return $found
}

set bus_nets {}
set reached_out 0
foreach bterm [$block getBTerms] {
  if {![regexp {^bus_in_(data\[\d+\]|valid)$} [$bterm getName] -> bit]} {
    continue
  }
  set nets [bus_path_nets [$bterm getNet] 2]
  set out [$block findBTerm bus_out_$bit]
  if {$out ne "NULL" && [$out getNet] in $nets} {
    incr reached_out
  }
  lappend bus_nets {*}$nets
}
set bus_nets [lsort -unique $bus_nets]

# ----------------------------------------------------------------------------
# Slew checks
# ----------------------------------------------------------------------------

set checked 0
set unparsed {}
set worst ""
foreach net $bus_nets {
  utl::redirectStringBegin
  report_check_types -max_slew -net [get_nets -quiet [$net getName]]
  set text [utl::redirectStringEnd]
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line \
        -> pin limit slew slack]} {
      set found 1
      if {$worst eq "" || $slack < [lindex $worst 4]} {
        set worst [list [$net getName] $pin $limit $slew $slack]
      }
    }
  }
  if {$found} {
    incr checked
  } else {
    lappend unparsed [$net getName]
  }
}

puts [format "bus nets: %d, checked %d, %d of 513 bits reach bus_out" [llength $bus_nets] $checked $reached_out]
set failures 0
if {$reached_out != 513} {
  puts "FAIL   bus paths: [expr {513 - $reached_out}] bits do not reach their bus_out pin"
  incr failures
}
if {[llength $bus_nets] < 3 * 513} {
  puts "FAIL   bus nets: [llength $bus_nets] found, at least 1539 expected"
  incr failures
}
if {[llength $unparsed]} {
  puts "FAIL   no slew check read on [llength $unparsed] nets, first: [lindex $unparsed 0]"
  incr failures
}
if {$worst ne ""} {
  lassign $worst net pin limit slew slack
  set ok [expr {$slack >= 0}]
  puts [format "%-6s worst bus slew       %s on %s: %.1f ps, limit %.1f ps, slack %.1f ps" \
    [expr {$ok ? "pass" : "FAIL"}] $pin $net $slew $limit $slack]
  if {!$ok} {
    incr failures
  }
}
puts [expr {$failures ? "BUS SLEW FAIL ($failures)" : "BUS SLEW PASS"}]
exit [expr {$failures ? 1 : 0}]
