# ============================================================================
# global_route.tcl
# Top global routing and incremental repair
# ============================================================================

source flow/common/corners.tcl
source flow/tulle_rdr/sram_hold.tcl

read_db $build/5_cts.odb
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing
set_dont_use $place_dont_use

set reports $build/reports

# ----------------------------------------------------------------------------
# Fan-out split
# ----------------------------------------------------------------------------

# In run R15 sign-off read up to 376.8 ps of slew at FF, against 320 ps,
# at the far sinks of three placement buffers' nets of 60 to 114 sinks
# packed in clusters of about 20 by 14 um: net15872 held 25.6 fF and
# 10.8 kOhm of routed wire in 343 segments, so the slew came from the
# wire's resistance through the cluster, which neither a stronger driver
# nor the estimates at global routing (which passed the nets within the
# 20% slew margin) saw. R14's placement had driven the same load as 62
# sinks from one buffer, and passed. A fan-out bound on every net in the
# repairs cost 29 to 42 ps of setup at placement (R15, scratch runs),
# because it also split critical nets.
#
# Here each signal net of more than fanout_split_max sinks whose worst
# setup slack on the estimates is at least fanout_split_setup_room_ps
# has its sinks cut by recursive bisection along the wider side into
# groups of at most fanout_split_group, and each group gets a buffer at
# its centre. The driver then feeds only the buffers. Nets with less
# setup room are left to the repairs and listed. Runs inside the
# incremental global route window, before legalization.
proc fanout_split_groups {pins count} {
  if {$count <= 1 || [llength $pins] <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach entry $pins {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $pins]
  set first_count [expr {$count / 2}]
  set first_size [expr {int(round(double([llength $pins]) * $first_count / $count))}]
  return [concat [fanout_split_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
    [fanout_split_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}

proc fanout_split {} {
  global fanout_split_max fanout_split_group fanout_split_setup_room_ps fanout_split_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $fanout_split_buffer]
  if {$master eq "NULL"} {
    fail "fanout split: cell $fanout_split_buffer is not in the libraries"
  }
  # Every net to split, with its sinks and their places, found before any edit
  set split {}
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
        || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] <= $fanout_split_max} {
      continue
    }
    # Clock nets behind a gate are signal nets to the database: a net
    # with a clock pin on it is the tree's.
    set drivers 0
    set clock 0
    set sinks {}
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$clock || $drivers != 1 || [llength $sinks] <= $fanout_split_max} {
      continue
    }
    # Slack in the SDC's unit, ps; a sink that no path reaches has none.
    set worst 1e9
    set entries {}
    foreach iterm $sinks {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        fail "fanout split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
      set box [$iterm getBBox]
      lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$worst < $fanout_split_setup_room_ps} {
      lappend kept [format "%s (%d sinks, %.1f ps)" [$net getName] [llength $sinks] $worst]
      continue
    }
    lappend split [list $net $entries]
  }
  set index 0
  foreach item $split {
    lassign $item net entries
    set count [expr {([llength $entries] + $fanout_split_group - 1) / $fanout_split_group}]
    set groups [fanout_split_groups $entries $count]
    foreach group $groups {
      set name fanout_split_$index
      incr index
      set buffer [odb::dbInst_create $block $master $name]
      set driven [odb::dbNet_create $block ${name}_net]
      $driven setSigType SIGNAL
      set x 0
      set y 0
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $driven
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $driven
      set n [llength $group]
      $buffer setLocation [expr {$x / $n - [$master getWidth] / 2}] [expr {$y / $n - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "fanout split: %s, %d sinks in %d groups" [$net getName] [llength $entries] [llength $groups]]
  }
  global_connect
  puts "fanout split: [llength $split] nets split by $index buffers, [llength $kept] nets over $fanout_split_max sinks kept for setup"
  foreach line $kept {
    puts "fanout split: kept $line"
  }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary grt $reports/timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair runs on the full route's estimates, and the router then reroutes
# only the nets that legalization moved or repair made. A second full
# route after repair left 1,001 nets without some of their pins
# (EST-0026) and read 49 ps worse than the repair's own estimate (run
# R10). Repair inside the incremental window stopped once with GRT-0229
# and crawled through hold repair another time, so the window spans the
# legalization only.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $repair_max_wire_um
global_route -start_incremental
fanout_split
set clock_port_register_reach_um $clock_port_register_reach_grt_um
source flow/tulle_rdr/port_registers.tcl
source flow/tulle_rdr/tile_pin_buffers.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 1
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $repair_max_utilization
hold_repair_settings 0

# Setup repair removes buffers and joins their sinks to the driver's net,
# and hold repair adds load, both after the slew and capacitance repair
# above. In run R19's first start the setup repair here took net15668
# from 54 sinks (kept whole by the fanout split for setup) to 75, and
# sign-off read 344.2 ps of slew at SS on 22 of its pins against 320 ps;
# the stage's own report listed six other pins over the limit on its
# estimates. Slew and capacitance are therefore repaired again after the
# timing repairs, with the same margins, but not wire length: with the
# length limit as well, a second start of R19 buffered 253 long wires
# and 34 slew misses (295 buffers), which took setup at SS from -24.9 to
# -48.6 ps on the reset path from u_aligner.rst_n into the spine. A limit
# of 2,000 um lies above every net of the die (588 x 294 um).
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length 2000
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEFs hold no antenna rules and its library no diode, so the
# check finds nothing to count. It runs to keep the stage honest when a
# kit with rules is used.
check_antennas -report_file $reports/grt_antenna.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_placement -verbose
check_constrained $reports/grt_check_setup.txt
timing_summary grt_rep $reports/timing.txt

report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

set handle [open $reports/grt.txt w]
puts $handle [format "%-22s %12d" cells [cell_count]]
puts $handle [format "%-22s %12.1f" "cell area (um2)" [expr {[rsz::design_area] * 1e12}]]
puts $handle [format "%-22s %12.1f" "utilization (%)" [expr {100.0 * [rsz::utilization]}]]
close $handle
puts [exec cat $reports/grt.txt $reports/timing.txt]

write_db $build/6_1_grt.odb
