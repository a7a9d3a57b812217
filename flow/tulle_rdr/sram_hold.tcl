# ============================================================================
# sram_hold.tcl
# Settings of the flow's hold repair: extra hold margin at the SRAM clock
# pins and behind tile outputs, and delay cells
# ============================================================================

# Run R11 repaired hold with a 6 ps margin and read +6.0 ps at FF after
# global routing, but sign-off read -3.8 ps on the routed top at four
# grid store SRAM data inputs (wd_in): the clock wire into the SRAM pins
# came out later once routed, by about 10 ps. Hold repair therefore sees
# a larger hold uncertainty on the SRAM clock pins only, and the pin
# uncertainty is taken off again after the repair, so that the stage's
# reports and the constraints handed on keep the specification's 8 ps.
# The value replaces the clock's hold uncertainty at those pins.

proc sram_clock_pin_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {fake*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [string match {*clk} [$mterm getName]]} {
        lappend names "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $names] != 10} {
    fail "expected 10 SRAM clock pins, found [llength $names]"
  }
  return $names
}

proc sram_hold_margin {state} {
  set pins [get_pins [sram_clock_pin_names]]
  if {$state} {
    set_clock_uncertainty -hold $::sram_hold_uncertainty_ps $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# Run R13 read -2.2 ps of hold at FF at sign-off, on the tile views, and
# -8.2 ps in flat timing, at the gather's pixel registers behind tile
# outputs: the repair after global routing left +3.6 ps there, routing
# took about 6 ps, and the views' clock to output arcs at FF came from
# the tile's late clock arrival, 6 to 11 ps above its early one (flat
# timing notes, section 7; the views now hold the early arrival at TT
# and FF). Hold repair therefore sees a larger hold
# uncertainty at the clock pins of the registers that capture tile
# outputs, taken off again after the repair like the SRAM pins'.
# The pins are found again at each call, since repair may swap the
# registers' cells between calls.
proc tile_capture_clock_pins {} {
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == rdr_tile"] -filter "direction == output"]
  if {[llength $outputs] == 0} {
    fail "no tile output pin found"
  }
  set registers {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [string match {*DF*} [$cell name]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    fail "no register captures a tile output ([llength $outputs] tile outputs)"
  }
  set pins [get_pins -of_objects $registers -filter "name == CLK"]
  puts "tile capture registers: [llength $pins] behind [llength $outputs] tile outputs"
  return $pins
}

proc tile_capture_hold_margin {state} {
  set pins [tile_capture_clock_pins]
  if {$state} {
    set_clock_uncertainty -hold $::tile_capture_hold_uncertainty_ps $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# Run R16 read -3.1 ps of hold at FF in sign-off from scan_in[13] to the
# SI pin of its chain's first register: the repair after global routing
# ended with RSZ-0064 at +3.5 ps against its 6 ps margin, legalization and
# the incremental route after it left -1.7 ps, and routing took the path
# to -12.3 ps (its last wire, 24 ps at FF, came out longer than
# estimated), of which the eco's swaps won back 6.7 ps. The registers that
# capture the inputs named in port_capture_hold_ports, whose paths have
# ten cycles of setup room in the constraints, therefore get
# port_capture_hold_uncertainty_ps of hold uncertainty in the repairs,
# taken off again after them like the SRAM pins'.
proc port_capture_clock_pins {{names {}}} {
  if {$names eq ""} {
    set names $::port_capture_hold_ports
  }
  set ports [get_ports $names]
  if {[llength $ports] == 0} {
    fail "no port matches $names"
  }
  set registers {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell ne "NULL" && [string match {*DF*} [$cell name]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    fail "no register captures the ports $names"
  }
  set pins [get_pins -of_objects $registers -filter "name == CLK"]
  puts "port capture registers: [llength $pins] behind [llength $ports] ports ($names)"
  return $pins
}

proc port_capture_hold_margin {state} {
  set pins [port_capture_clock_pins]
  if {$state} {
    set_clock_uncertainty -hold $::port_capture_hold_uncertainty_ps $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# Run R18's flat timing read -5.0 ps of hold at FF from rnd_ready and the
# mask inputs (nine endpoints, u_out_fifo and u_parser), where sign-off
# read +6.0 and +7.4 ps. Flat timing counts the inputs from the register
# nearest the mean clock arrival of all the block's registers, the tiles'
# included, and that register's early arrival at FF lay about 11 ps before
# sign-off's, which is taken from the top's own registers, and about 22 ps
# before this session's (the eco's offsets). The repairs therefore count
# the minimum delay of these inputs port_stream_hold_advance_ps before the
# reference, which moves only the paths from these ports. A larger hold
# uncertainty at their capture registers, as for the ports above, was
# tried on run R18's placement and added 740 hold buffers at the tree
# stage (1,129 against 389), since 443 registers capture these inputs
# and every path into them took the margin. The inputs have a single
# cycle of setup, and rnd_ready's at SS (+23.6 ps in R18) is the least.
proc port_stream_hold_advance {state} {
  set ports [get_ports $::port_stream_hold_ports]
  if {[llength $ports] == 0} {
    fail "no port matches port_stream_hold_ports ($::port_stream_hold_ports)"
  }
  set reference [at_mean_arrival clk]
  if {[lsearch -exact $reference -reference_pin] < 0} {
    fail "no port reference register for the stream inputs' hold advance"
  }
  set delay [expr {$state ? -$::port_stream_hold_advance_ps : 0}]
  set_input_delay {*}$reference -min $delay $ports
  puts "stream inputs: minimum delay $delay ps from [get_full_name [lindex $reference end]] at [llength $ports] ports"
}

# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the placement's
# dont-use list with every other weak cell (*xp*). Hold repair alone may
# use those of hold_delay_cells: in run R12's routed top, 6,976 hold
# buffers, all BUFx2 of about 14 ps at FF, delayed the bus inputs
# (1,997, about four a bit), the SRAM inputs (994), the mask stream
# inputs (717) and the gather's tile outputs (316); HB4xp67 gives about
# 40 ps at FF for 1.4 times the area of BUFx2.
proc hold_delay_cells {state} {
  set cells [get_lib_cells $::hold_delay_cells]
  if {[llength $cells] == 0} {
    fail "no library cell matches hold_delay_cells ($::hold_delay_cells)"
  }
  if {$state} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
}

proc hold_repair_settings {state} {
  port_stream_hold_advance $state
  sram_hold_margin $state
  port_capture_hold_margin $state
  tile_capture_hold_margin $state
  hold_delay_cells $state
}
