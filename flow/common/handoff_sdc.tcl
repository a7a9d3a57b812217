# ============================================================================
# handoff_sdc.tcl
# Flat SDC of one mode of the routed level
# ============================================================================

set level  $::env(LEVEL)
set build  $::env(BUILD_DIR)
set mode   $::env(MODE)
set out    $::env(SDC_OUT)
set kit    $::env(FLOW_HOME)/platforms/asap7

source $::env(CONFIG)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set sdc   [set ${mode}_sdc]
set odb   $build/6_final.odb
set spef  $build/6_final.spef
set work  $build/handoff_sdc
file mkdir $out $work/liberty

# The top's tile models are sign-off's, those of the tile's rebuild.
if {[info exists tile_views] && [info exists ::env(TILE_VIEWS)]} {
  set macro_libs [string map [list $tile_views/ $::env(TILE_VIEWS)/] $macro_libs]
}

# ----------------------------------------------------------------------------
# Libraries at SS and FF
# ----------------------------------------------------------------------------

# Both corners are loaded, so that the register that the port delays are
# referred to is chosen against both of sign-off's.
define_corners SS FF
suppress_message STA 1212
suppress_message STA 1111

# The kit's clock gates carry a condition of ENA or SE on the falling arc
# from CLK to GCLK. With scan_en held at 1 in shift mode it disables the
# default rising arc, and the registers behind every gate would lose their
# clock. Sign-off reads a copy without the condition, and so does this.
set flavour_tags {L LVT R RVT SL SLVT}
set inputs [list $odb $spef $sdc]
foreach corner {SS FF} {
  foreach vt $place_vts {
    set name [dict get $flavour_tags $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      dict lappend libraries $corner $kit/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
    }
    set register_lib $kit/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    set handle [open $register_lib]
    set text [read $handle]
    close $handle
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $work/liberty/[file tail $register_lib]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    dict lappend libraries $corner $copy
  }
  foreach lib $macro_libs {
    dict lappend libraries $corner [string map [list CORNER $corner] $lib]
  }
  lappend inputs {*}[dict get $libraries $corner]
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing $file"
  }
}
dict for {corner files} $libraries {
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}

# ----------------------------------------------------------------------------
# Routed level and constraints
# ----------------------------------------------------------------------------

read_db $odb
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# The mode is read as sign-off reads it: the tree built, the scan enable
# held by case analysis and a driving cell on every input.
set ::clock_tree_built 1
utl::teeStringBegin
set status [catch {uplevel #0 [list read_sdc $sdc]} message]
set text [utl::teeStringEnd]
if {$status} {
  fail "$sdc: $message"
}
set misses [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|no valid objects).*$} $text]
if {[llength $misses]} {
  fail "$sdc matches nothing in [llength $misses] places, first: [lindex $misses 0]"
}
set_propagated_clock [all_clocks]

if {[llength [all_clocks]] != 1} {
  fail "[llength [all_clocks]] clocks in $sdc, one expected"
}
set clock [get_name [lindex [all_clocks] 0]]

# ----------------------------------------------------------------------------
# Reference register
# ----------------------------------------------------------------------------

# Sign-off times each corner in a session of its own, and refers the port
# delays there to the register nearest that corner's mean arrival, so the
# slow and fast sessions can pick two registers. OpenSTA keeps one
# reference pin a port for -min and -max alike, and reads it at every
# corner, so the written SDC names the register whose early and late
# arrivals at SS and FF lie nearest to those of sign-off's two registers.
# The arrivals are taken with the SDC helpers, as sign-off takes them.
lassign [::clock_arrival::measure $clock] name pins means
if {![dict size $means]} {
  fail "$clock reaches no register with the tree built"
}
set registers {}
dict for {pin corners} $pins {
  set vertex [lindex [$pin vertices] 0]
  set early [::clock_arrival::edges $vertex rise min]
  set late  [::clock_arrival::edges $vertex rise max]
  set times {}
  foreach corner {SS FF} {
    set key [list $clock $corner rise]
    if {![dict exists $early $key] || ![dict exists $late $key]} {
      set times {}
      break
    }
    lappend times [dict get $early $key] [dict get $late $key]
  }
  if {[llength $times] == 4} {
    lappend registers [list [sta::get_full_name $pin] {*}$times]
  }
}
if {![llength $registers]} {
  fail "no register of $clock has a rising clock at SS and FF"
}
set registers [lsort -index 0 $registers]

# Columns of a register: name, early and late at SS, early and late at FF
set columns {SS {early 1 late 2} FF {early 3 late 4}}

set signoff_registers {}
foreach corner {SS FF} {
  set mean [dict get $means $corner]
  set ranked {}
  foreach register $registers {
    set middle [expr {([lindex $register [dict get $columns $corner early]] \
      + [lindex $register [dict get $columns $corner late]]) / 2}]
    lappend ranked [list [expr {abs($middle - $mean)}] $register]
  }
  dict set signoff_registers $corner [lindex [lsort -real -index 0 $ranked] 0 1]
}

set ranked {}
foreach register $registers {
  set distance 0.0
  foreach corner {SS FF} {
    foreach column [dict values [dict get $columns $corner]] {
      set gap [expr {abs([lindex $register $column] - [lindex [dict get $signoff_registers $corner] $column])}]
      set distance [expr {max($distance, $gap)}]
    }
  }
  lappend ranked [list $distance $register]
}
lassign [lindex [lsort -real -index 0 $ranked] 0] distance reference
set distance_ps [sta::time_sta_ui $distance]

# ----------------------------------------------------------------------------
# Flat SDC
# ----------------------------------------------------------------------------

set body $work/${top}.${mode}.body.sdc
write_sdc -no_timestamp -digits 3 $body
set handle [open $body]
set text [read $handle]
close $handle
file delete $body

# write_sdc opens with a banner of its own, which is dropped.
regsub {^(#+\n# Created by write_sdc\n#+\n)} $text {} text
if {[regexp -line {^.*(?:/opt/|^\s*source\s|mean_arrival|clock_arrival).*$} $text line]} {
  fail "the written SDC refers to sign-off's installation: $line"
}
# Each view of a macro is read once a corner, so write_sdc repeats the
# macros' derates. The repeats are dropped.
set lines {}
set seen {}
foreach line [split $text "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend lines $line
}
set text [join $lines "\n"]

set written [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {[llength $written] != 1} {
  fail "[llength $written] reference pins in the written SDC, one expected"
}
set text [string map [list [lindex $written 0] "-reference_pin \[get_pins \{[lindex $reference 0]\}\]"] $text]

set file $out/$top.$mode.sdc
set handle [open $file w]
puts $handle "# [string repeat = 76]"
puts $handle "# $top.$mode.sdc"
puts $handle "# Hand-off constraints of $top, $mode mode"
puts $handle "# [string repeat = 76]"
puts $handle ""
puts $handle "# Generated by flow/common/handoff_sdc.tcl from $sdc"
puts $handle "# on $odb and $spef."
puts $handle "#"
puts $handle "# The clock is propagated. Port delays count from the clock arrival at a"
puts $handle "# register, as sign-off counts them. Sign-off takes the register nearest"
puts $handle "# the mean arrival in each corner's session. This file takes the register"
puts $handle "# whose early and late arrivals lie within [format %.2f $distance_ps] ps of those of sign-off's"
puts $handle "# register at SS and at FF. The mean arrival is\
[format %.1f [sta::time_sta_ui [dict get $means SS]]] ps at SS and"
puts $handle "# [format %.1f [sta::time_sta_ui [dict get $means FF]]] ps at FF. Arrivals in ps:"
puts $handle "#"
puts $handle [format "#   %-12s %8s %8s %8s %8s  %s" Use "SS early" "SS late" "FF early" "FF late" Register]
set rows [list "this file" $reference "sign-off SS" [dict get $signoff_registers SS] \
  "sign-off FF" [dict get $signoff_registers FF]]
foreach {use register} $rows {
  set times {}
  foreach column {1 2 3 4} {
    lappend times [sta::time_sta_ui [lindex $register $column]]
  }
  puts $handle [format "#   %-12s %8.1f %8.1f %8.1f %8.1f  %s" $use {*}$times [lindex $register 0]]
}
puts $handle ""
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $text
close $handle

puts "handoff sdc: $file"
puts [format "handoff sdc: port delays from %s, within %.2f ps of sign-off's registers" \
  [lindex $reference 0] $distance_ps]
foreach corner {SS FF} {
  puts [format "handoff sdc: %s mean arrival %.1f ps, sign-off register %s" $corner \
    [sta::time_sta_ui [dict get $means $corner]] [lindex [dict get $signoff_registers $corner] 0]]
}
