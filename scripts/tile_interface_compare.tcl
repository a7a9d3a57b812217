# ============================================================================
# tile_interface_compare.tcl
# Tile pin slack, Liberty view against flat
# ============================================================================

# Run in tclsh with the tables that tile_interface.tcl wrote. A pin fails
# when the view reads its slack more than -optimism above flat timing, or
# more than -pessimism below it, or when only one of the two constrains it.
# Where the view states an input slew limit (-slew_limit), an input above
# it fails as such, and its slack is not compared, because the view holds
# only within its limit. A clock pin above the view's clock limit fails
# too (-clock_limit). The view holds one clock to output arc a pin, written
# at each corner for the check that binds there (flow/rdr_tile/views.tcl):
# the outputs' other check (-other_check, for example "output hold") is
# judged against -other_optimism instead of -optimism.
set options {
  -corner     SS
  -view       {}
  -flat       {}
  -optimism   5
  -pessimism  50
  -other_check {}
  -other_optimism 40
  -slew_limit {}
  -clock_limit {}
  -orient     {}
  -out        {}
  -deltas     {}
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    puts "FAIL   unknown option $key"
    exit 1
  }
  dict set options $key $value
}
dict for {key value} $options {
  set [string range $key 1 end] $value
}
set deltas_file $deltas

proc read_table {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "FAIL   missing $file"
    exit 1
  }
  set handle [open $file r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines 0] ne [join {pin direction setup_ps hold_ps slew_ps judged_at} \t]} {
    puts "FAIL   $file has no table header"
    exit 1
  }
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      puts "FAIL   $file: cannot read \"$line\""
      exit 1
    }
    dict set table [lindex $fields 0] [lrange $fields 1 4]
  }
  return $table
}

set clock_faults {}
set clock_slews {}
set view_table [read_table $view]

# Clock pins
dict for {pin row} $view_table {
  lassign $row direction setup hold slew
  if {$direction ne "clock"} {
    continue
  }
  if {$clock_limit ne "" && $slew > $clock_limit} {
    lappend clock_faults [format "%s clock slew %.1f ps, above the view's limit of %s ps" $pin $slew $clock_limit]
  }
  lappend clock_slews $slew
}
set flat_table {}
foreach file $flat {
  set flat_table [dict merge $flat_table [read_table $file]]
}
if {[dict size $flat_table] == 0} {
  puts "FAIL   no flat table given"
  exit 1
}

# ----------------------------------------------------------------------------
# Pin by pin
# ----------------------------------------------------------------------------

set faults $clock_faults
set tiles {}
set above {}
set deltas {}
dict for {pin flat_row} $flat_table {
  set instance [lindex [split $pin /] 0]
  if {![dict exists $view_table $pin]} {
    lappend faults "$pin is missing from the view table"
    continue
  }
  set view_row [dict get $view_table $pin]
  lassign $flat_row direction
  set slew [lindex $flat_row 3]
  if {$slew_limit ne "" && $direction eq "input" && $slew ne "-" && $slew > $slew_limit} {
    lappend faults [format "%s input slew %.1f ps, above the view's limit of %s ps" $pin $slew $slew_limit]
    dict incr above $instance
    continue
  }
  foreach check {setup hold} column {1 2} {
    set on_view [lindex $view_row $column]
    set on_flat [lindex $flat_row $column]
    if {$on_view eq "-" && $on_flat eq "-"} {
      continue
    }
    if {$on_view eq "-" || $on_flat eq "-"} {
      lappend faults [format "%s %s constrained on one side only (view %s, flat %s)" $pin $check $on_view $on_flat]
      continue
    }
    set delta [expr {$on_view - $on_flat}]
    lappend deltas [join [list $pin $check $on_view $on_flat [format %.2f $delta]] \t]
    set key [list $instance $direction $check]
    if {![dict exists $tiles $key]} {
      dict set tiles $key [list $on_view $on_flat $delta $delta 0]
    }
    lassign [dict get $tiles $key] worst_view worst_flat most least count
    dict set tiles $key [list [expr {min($worst_view, $on_view)}] [expr {min($worst_flat, $on_flat)}] \
      [expr {max($most, $delta)}] [expr {min($least, $delta)}] [incr count]]
    set limit [expr {"$direction $check" eq $other_check ? $other_optimism : $optimism}]
    if {$delta > $limit} {
      lappend faults [format "%s %s: view %.1f ps, flat %.1f ps, view optimistic by %.1f ps (slew %s ps)" \
        $pin $check $on_view $on_flat $delta [lindex $flat_row 3]]
    } elseif {-$delta > $pessimism} {
      lappend faults [format "%s %s: view %.1f ps, flat %.1f ps, view pessimistic by %.1f ps (slew %s ps)" \
        $pin $check $on_view $on_flat [expr {-$delta}] [lindex $flat_row 3]]
    }
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set columns "%-6s %-20s %-6s %-6s %-5s %6s %10s %10s %10s %10s %6s\n"
set text [format $columns Corner Instance Orient Side Check Pins "View WNS" "Flat WNS" "Optimism" "Pessimism" "Above"]
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key instance direction check
  lassign [dict get $tiles $key] worst_view worst_flat most least count
  set orientation [expr {[dict exists $orient $instance] ? [dict get $orient $instance] : "-"}]
  set count_above [expr {$direction eq "input" && [dict exists $above $instance] ? [dict get $above $instance] : 0}]
  append text [format $columns $corner $instance $orientation $direction $check $count \
    [format %.1f $worst_view] [format %.1f $worst_flat] [format %.1f [expr {max($most, 0)}]] \
    [format %.1f [expr {max(-$least, 0)}]] $count_above]
}
puts -nonewline $text
if {$out ne ""} {
  set handle [open $out w]
  puts -nonewline $handle $text
  close $handle
}
if {$deltas_file ne ""} {
  set handle [open $deltas_file w]
  puts $handle [join {pin check view_ps flat_ps view_minus_flat_ps} \t]
  puts $handle [join $deltas \n]
  close $handle
}

set limit_text [expr {$slew_limit eq "" ? "none" : "$slew_limit ps"}]
set clock_text [expr {$clock_limit eq "" ? "none" : "$clock_limit ps"}]
puts [format "interface: %s, %d pins compared, optimism limit %s ps, pessimism limit %s ps, input slew limit %s" \
  $corner [dict size $flat_table] $optimism $pessimism $limit_text]
if {$other_check ne ""} {
  puts [format "interface: %s, %s judged at an optimism limit of %s ps (the view's arcs are written for the other check)" \
    $corner $other_check $other_optimism]
}
if {[llength $clock_slews]} {
  puts [format "interface: %s, clock pin slew %.1f to %.1f ps, clock limit %s" $corner \
    [tcl::mathfunc::min {*}$clock_slews] [tcl::mathfunc::max {*}$clock_slews] $clock_text]
}
foreach fault [lrange $faults 0 19] {
  puts "FAIL   $fault"
}
if {[llength $faults] > 20} {
  puts "FAIL   and [expr {[llength $faults] - 20}] more"
}
if {[llength $faults]} {
  puts "TILE INTERFACE $corner FAIL"
  exit 1
}
puts "TILE INTERFACE $corner PASS"
