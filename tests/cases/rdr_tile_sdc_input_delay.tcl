# ============================================================================
# rdr_tile_sdc_input_delay.tcl
# Tile hand-off SDC with one input budget 20 ps late
# ============================================================================

# Copies SDC_IN to SDC_OUT with the -max input delay of tap_valid raised by
# 20 ps. Run it in tclsh.

set port_name tap_valid
set shift     20.0

set handle [open $::env(SDC_IN)]
set lines [split [read $handle] "\n"]
close $handle

set out {}
set changed 0
foreach line $lines {
  if {[regexp "^set_input_delay (\\S+) (.* -max .*\\\[get_ports \\{$port_name\\}\\\])\$" $line -> delay rest]} {
    set line "set_input_delay [format %.3f [expr {$delay + $shift}]] $rest"
    incr changed
  }
  lappend out $line
}
if {$changed != 1} {
  puts stderr "rdr_tile_sdc_input_delay: $changed input delays of $port_name changed, 1 expected"
  exit 1
}

set handle [open $::env(SDC_OUT) w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts "rdr_tile_sdc_input_delay: -max input delay of $port_name raised by $shift ps in $::env(SDC_OUT)"
