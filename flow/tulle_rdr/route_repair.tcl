# ============================================================================
# route_repair.tcl
# Slew, capacitance, hold and setup repair on the routed top
# ============================================================================

source flow/common/corners.tcl
source flow/tulle_rdr/sram_hold.tcl

read_db $build/6_route.odb
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use

set reports $build/reports
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The extraction comes from a session of its own (route_extract.tcl),
# since extraction in this session spoils the layout for the router.
read_spef -corner SS $build/6_repair_in.spef
read_spef -corner FF $build/6_repair_in.spef
timing_summary routed $reports/timing.txt
report_check_types -max_slew -max_capacitance -violators > $reports/repair_electrical_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

# Nets that repair adds are estimated from the incremental global route,
# the rest keep their extracted parasitics. The repairs are those of the
# stages before routing, in their order, with the same hold settings
# (delay cells, and the hold uncertainty at the SRAM clock pins and at
# the registers behind tile outputs and the scan and reset inputs), so
# that the detailed route of the changed nets below keeps its margin.
# The incremental global route takes the global-route stage's layer
# adjustments. Even so, on R19's routed top it ended with GRT-0116
# (congestion) after the repair's 7 hold buffers and 50 resized cells;
# the congestion is allowed, and the detailed route below must clear it.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
# Setup repair removes no buffer: on run R20's routed top its first
# move, a buffer removal, stopped the session with a segmentation fault
# in the removal's slew estimate (Resizer::stitchTrees), and a removed
# buffer would route its nets again besides.
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization \
  -skip_buffer_removal
hold_repair_settings 1
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 0

# Cells that repair left alone are locked while the new and resized ones
# are legalized, so that their wires stay as routed.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# The detailed router keeps any wire it finds, so every net whose pins
# were added, resized or moved loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {!$changed} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router takes the incremental global route's guides for every net
# and goes over every net in its first iteration, so this stage costs a
# whole detailed route (19 minutes and 32.9 GB at peak on R19's routed
# top); it runs alone on the machine. In run R18, with the extraction in
# this session, that route stood at 2,387,438 violations after its first
# iteration and stopped with a segmentation fault at 33.9 GB. On R19's
# routed top, with the extraction read from a file, it stood at 362
# after its first iteration and at 0 after its fourth (R19 record,
# section 7).
#
# In R20's third start this route stopped in its third iteration with
# DRT-1231: a pin of a flop next to the repair's cells
# (grid_load_data[15]/SI) had no access point. The tool's documentation
# (closing notes, ECOs on asap7) reports the same error on nets that the
# eco had not touched, and a route that ended clean once the wires of
# those nets had been destroyed too. So a route that stops with DRT-1231
# takes the wires of every net on the named pin's instance away and runs
# again, at most $route_access_retries times; any other error, or one
# more DRT-1231, stops the stage. The guides of those nets are the ones
# the database holds from the global route.
set route_access_retries 2
set retries 0
set retried_nets {}
# tee runs its command as given, without substitution, so the command is
# built as a list.
while {[catch {tee -variable route_log [list detailed_route -output_drc $reports/repair_drc.rpt \
                 -droute_end_iter $route_iterations -verbose 1]} err]} {
  if {$err ne "DRT-1231" || $retries >= $route_access_retries
      || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error $err
  }
  incr retries
  # The message gives the database's name, escaped brackets included.
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "route_repair.tcl: no instance for the pin $pin of DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend retried_nets [$net getName]
    }
  }
  puts "route_repair: DRT-1231 at $pin; wires of [llength $retried_nets] nets destroyed, route again ($retries of $route_access_retries)"
}

set violations 0
if {[file exists $reports/repair_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/repair_drc.rpt]]
}
set handle [open $reports/repair.txt w]
puts $handle [format "%-22s %12d" "cells added" $added]
puts $handle [format "%-22s %12d" "cells resized" $resized]
puts $handle [format "%-22s %12d" "nets rerouted" [dict size $touched]]
puts $handle [format "%-22s %12d" "wires removed" $destroyed]
puts $handle [format "%-22s %12d" "DRC violations" $violations]
puts $handle [format "%-22s %12d" "routes again" $retries]
puts $handle [format "%-22s %12d" "nets freed for access" [llength $retried_nets]]
close $handle
puts [exec cat $reports/repair.txt]

write_db $build/6_repair.odb
