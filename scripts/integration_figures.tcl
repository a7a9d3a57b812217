# ============================================================================
# integration_figures.tcl
# Clock arrivals of the routed top, one corner
# ============================================================================

source flow/common/setup.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef $::env(FIGURES_SPEF)

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc_strict [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
read_spef $spef
set block [ord::get_db_block]

proc arrival {pin} {
  set value [get_property -object_type pin [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    fail "no clock arrival at $pin"
  }
  return $value
}

proc span {label values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "figure %s %s %s count %d mean %.1f min %.1f max %.1f spread %.1f" \
    $::corner $::mode $label [llength $values] $mean $low $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

set registers {}
set tile_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    lappend registers [arrival [$inst getName]/CLK]
  } elseif {$name eq "rdr_tile"} {
    lappend tile_pins [arrival [$inst getName]/clk]
  } elseif {[string match fake* $name]} {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend sram_pins [arrival [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
if {[llength $tile_pins] != 16 || [llength $sram_pins] != 10 || [llength $registers] == 0} {
  fail "expected 16 tile and 10 SRAM clock pins and some registers, found [llength $tile_pins], [llength $sram_pins], [llength $registers]"
}
span top_registers $registers
span tile_pins $tile_pins
span sram_pins $sram_pins

# The tile's own insertion delay, rise, from its Liberty of this corner
set handle [open [string map [list CORNER $corner] [lindex $macro_libs end]]]
set text [read $handle]
close $handle
foreach type {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $type]
  if {![regexp $pattern $text -> insertion($type)]} {
    fail "no ${type}_clock_tree_path in the tile's $corner Liberty"
  }
}
puts [format "figure %s %s tile_insertion min %.1f max %.1f" $corner $mode $insertion(min) $insertion(max)]
span tile_registers [concat [lmap value $tile_pins {expr {$value + $insertion(min)}}] \
  [lmap value $tile_pins {expr {$value + $insertion(max)}}]]
