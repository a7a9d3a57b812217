# ============================================================================
# view_derates.tcl
# Derate and clock edge offsets written into a routed level's timing view
# ============================================================================

# Sourced at the global level after the view is written, with these set:
#   views                     folder of the view, ${top}_$corner.lib in it
#   view_output_arcs          setup or hold: the check that the one clock to
#                             output arc of this corner stands for
#   view_top_derate           {early E late L}: the level above's derates
#   view_input_transition_ps  (optional) data input slew of the setup checks
#   view_clock_transition_ps  (optional) clock slew of the hold checks
# The level's SDC, its parasitics and its derates are loaded.

# write_timing_model sets the SDC's derates aside, and the level above
# derates only the view's delay arcs, never its checks. Each input's setup
# and hold check therefore lacks the derate on the level's own data path
# and clock latency, and each clock to output arc holds the late arrival
# alone. The offsets are measured here, pin by pin, as the change in slack
# or arrival when the derates are set aside, in the same input and clock
# slews as the view's checks, and written into the view.
if {[info exists view_output_arcs]} {
  proc view_number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
  }

  # Slacks of the data inputs and arrivals of the outputs, rise and fall
  proc view_figures {input_property output_property} {
    utl::redirectStringBegin
    report_worst_slack -max
    report_worst_slack -min
    utl::redirectStringEnd
    set figures {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name eq "clk"} {
        continue
      }
      dict set figures $name [list [get_property $port ${input_property}_rise] \
        [get_property $port ${input_property}_fall]]
    }
    # The arrival has no pin property in this timer: the worst path's
    # arrival at the port's vertex, in seconds
    set min_max [string range $output_property end-2 end]
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set arrivals {}
      foreach rf {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
        lappend arrivals [expr {$path eq "NULL" ? "-" : [$path arrival] * 1e12}]
      }
      dict set figures [get_full_name $port] $arrivals
    }
    return $figures
  }

  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set clock_limit [expr {[info exists view_clock_transition_ps] ? $view_clock_transition_ps : 0}]
  set data_limit  [expr {[info exists view_input_transition_ps] ? $view_input_transition_ps : 0}]
  # The setup checks and the model's arcs: ideal clock, data at its limit
  proc view_setup_slews {} {
    set_input_transition 0 [get_ports clk]
    set_input_transition $::data_limit $::data_inputs
  }
  # The hold checks: clock at its limit, ideal data
  proc view_hold_slews {} {
    set_input_transition $::clock_limit [get_ports clk]
    set_input_transition 0 $::data_inputs
  }

  # The SDC counts the input budgets from a register's clock pin inside
  # the level, whose arrival the derates move too. The level above brings
  # its own arrival at the pin, so the inputs are counted from the clock
  # port here, and each slack changes by the derates inside the level alone.
  set_input_delay -clock clk -max 0 $data_inputs
  set_input_delay -clock clk -min 0 $data_inputs

  view_setup_slews
  set setup_on [view_figures slack_max arrival_min]
  view_hold_slews
  set hold_on  [view_figures slack_min arrival_max]
  unset_timing_derate
  view_setup_slews
  set setup_off [view_figures slack_max arrival_max]
  view_hold_slews
  set hold_off  [view_figures slack_min arrival_max]

  # An arc of the view is derated by the level above: the late factor in
  # setup, the early one in hold. The arc is written so that it gives the
  # derated arrival of the kind that binds at this corner.
  set late  [dict get $view_top_derate late]
  set early [dict get $view_top_derate early]
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set rows {}
  set skipped {}
  foreach name [dict keys $setup_off] {
    set values {}
    if {$name in $outputs} {
      set kind arc
      foreach model [dict get $setup_off $name] hold_late [dict get $hold_on $name] \
        setup_early [dict get $setup_on $name] {
        if {![view_number $model] || ![view_number $hold_late] || ![view_number $setup_early]} {
          set values {}
          break
        }
        # The setup arc: the late arrival with the clock at its limit.
        # The hold arc: the early arrival with an ideal clock.
        if {$view_output_arcs eq "setup"} {
          lappend values [expr {$hold_late / $late - $model}]
        } else {
          lappend values [expr {$setup_early / $early - $model}]
        }
      }
    } else {
      set kind setup
      foreach off [dict get $setup_off $name] on [dict get $setup_on $name] {
        if {![view_number $off] || ![view_number $on]} {
          set values {}
          break
        }
        lappend values [expr {$off - $on}]
      }
      if {[llength $values] == 2} {
        lappend rows [join [list $name setup {*}[lmap value $values {format %.3f $value}]] \t]
      } else {
        lappend skipped "$name setup"
      }
      set kind hold
      set values {}
      foreach off [dict get $hold_off $name] on [dict get $hold_on $name] {
        if {![view_number $off] || ![view_number $on]} {
          set values {}
          break
        }
        lappend values [expr {$off - $on}]
      }
    }
    if {[llength $values] == 2} {
      lappend rows [join [list $name $kind {*}[lmap value $values {format %.3f $value}]] \t]
    } else {
      lappend skipped "$name $kind"
    }
  }
  puts "views: $corner offsets for [llength $rows] checks and arcs, output arcs for $view_output_arcs,\
    [llength $skipped] unconstrained: [lrange $skipped 0 9]"
  set table $views/${top}_${corner}_offsets.tsv
  set handle [open $table w]
  puts $handle [join {pin kind rise_ps fall_ps} \t]
  puts -nonewline $handle [join $rows \n]
  close $handle
  puts [exec python3 scripts/view_derate_offsets.py $views/${top}_$corner.lib $table]
}
