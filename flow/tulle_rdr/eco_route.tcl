# ============================================================================
# eco_route.tcl
# Eco with routing: buffers for long wires on slew and setup
# ============================================================================

# The eco stage's slew section moves a driver to SL, which mends a pin
# just over the limit behind a weak driver. Run R21's sign-off read
# 334.0 ps at FF (limit 320) at 16 loads of net15522, whose driver, a
# BUFx6f already in SL, switches at 31 ps: 60 loads (29.6 to 53.9 fF of
# pin capacitance) spread 20 um south of it on 15.4 fF of wire, and the
# wire's resistance makes the slew. No swap mends that. This stage gives
# the far loads of such a net a buffer of their own at their centroid,
# legalizes it with every other cell locked, and routes the changed nets
# again. A net whose pins all stand under eco_route_slew_ps leaves the
# layout as routed, and the stage then only copies it.
#
# It works on the routed layout (ROUTED_DB), not on the eco stage's
# database, which lost the router's patches to extraction; the eco's
# swaps are applied for the judgement and taken back before writing, so
# that the finish stage applies them as before. The eco's extraction of
# the routed layout serves: its swaps change no wire.

source flow/common/corners.tcl

read_db $build/$::env(ROUTED_DB)
set ::free_scan_enable 1
set ::clock_tree_built 1
read_sdc_strict $func_sdc

source $kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing-$max_routing -clock $min_clock_routing-$max_routing

set reports $build/reports
set db      [ord::get_db]
set block   [ord::get_db_block]

set swaps {}
set handle [open $build/6_eco_swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line " "] name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
    fail "eco_route: eco swap $line does not match the routed database"
  }
  $inst swapMaster [$db findMaster $new]
  lappend swaps $inst $old
}
close $handle

read_spef -corner SS $build/6_eco_in.spef
read_spef -corner FF $build/6_eco_in.spef

# ----------------------------------------------------------------------------
# Nets to split
# ----------------------------------------------------------------------------

# A net qualifies when one of its input pins reads over eco_route_slew_ps
# at SS or FF, under sign-off's 320 ps by the difference seen between
# this extraction and sign-off's. Its loads over eco_route_split_ps move
# behind the new buffer.
set splits [dict create]
foreach pin [get_pins -quiet */*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $eco_route_slew_ps} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $splits [get_full_name $net]]} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set worst 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load_slew [get_property $load slew_max]
    if {$load_slew ne "" && $load_slew > $eco_route_split_ps} {
      lappend loads $load
      set worst [expr {max($worst, $load_slew)}]
    }
  }
  dict set splits [get_full_name $net] [list $db_net $loads $worst]
}

# ----------------------------------------------------------------------------
# Long wires on failing setup paths
# ----------------------------------------------------------------------------

# A setup path that fails at SS with the eco's swaps, through an input pin
# over eco_route_wire_slew_ps at eco_route_wire_um or more from its
# driver, gets an eco_route_repeater halfway between the two for that
# load. In run R22 the mask ready register stands mid-die beside the
# parser and takes rst_n from the west pin, the last 108 um without a
# buffer (135 ps of slew at an OA211 input, -25.5 ps after global
# routing), which no swap mends. The settings stand here rather than in
# the level's configuration, which every stage reads.
set eco_route_wire_slew_ps 100
set eco_route_wire_um      50
set eco_route_repeater     BUFx6f_ASAP7_75t_SL

set repeats [dict create]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach end [find_timing_paths -path_delay max -scenes SS -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  set driver ""
  foreach pin [lreverse [[$end path] pins]] {
    if {[get_property $pin direction] ne "input"} {
      set driver $pin
      continue
    }
    if {$driver eq "" || [$driver is_top_level_port] || [$pin is_top_level_port]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set net  [get_nets -quiet -of_objects $pin]
    if {$slew eq "" || $slew <= $eco_route_wire_slew_ps || $net eq ""
        || [dict exists $splits [get_full_name $net]] || [dict exists $repeats [get_full_name $pin]]} {
      continue
    }
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] dx dy
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] lx ly
    set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / $units}]
    if {$distance < $eco_route_wire_um || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    dict set repeats [get_full_name $pin] [list $pin [sta::sta_to_db_net $net] $slew $distance \
      [expr {($dx + $lx) / 2.0 / $units}] [expr {($dy + $ly) / 2.0 / $units}] \
      [get_property $end slack]]
  }
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# A register's input that still misses hold at FF with the eco's swaps,
# on a path from another register, gets an eco_route_hold_cell in front
# of it when its setup at SS has eco_route_hold_setup_ps to spare. The
# eco's hold swaps stop where every cell is already in R: in run R22, six
# scan inputs of the grid node registers, fed from bus stage 2, kept
# -4.2 ps.
set eco_route_hold_cell     HB1xp67_ASAP7_75t_R
set eco_route_hold_setup_ps 60

set holds [dict create]
foreach end [find_timing_paths -path_delay min -scenes FF -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
  set pin [[$end path] pin]
  if {[[get_property $end startpoint] is_top_level_port] || [$pin is_top_level_port]} {
    continue
  }
  dict set holds [get_full_name $pin] [list $pin [get_property $end slack] $eco_route_hold_cell]
}

# A register input on a path from a port of eco_route_port_hold_ports
# whose hold at FF in this session lies under eco_route_port_hold_ps gets
# an eco_route_port_hold_cell in front of it, with the same setup room.
# Flat timing refers port delays to the register nearest the mean arrival
# of every register, the tiles' included, which lies earlier at FF than
# this session's and sign-off's references. In run R23's first start the
# 17 registers that take rst_n straight from its pin (the 16 tile resets
# and the units') read -6.6 ps in flat timing at FF, where the eco's
# worst hold at FF read -1.6 ps in its session and +2.6 ps by sign-off's
# reference. The limit stands above the eco's offset for flat timing's
# reference at FF (12 ps, eco_stream_hold_offset_ps) by the eco's hold
# target (2 ps); the cell's delay is about 18 to 20 ps at FF (library
# table at small load and slew).
set eco_route_port_hold_ports {rst_n}
set eco_route_port_hold_ps    14
set eco_route_port_hold_cell  HB2xp67_ASAP7_75t_R
set port_hold_starts [dict create]
foreach port [get_ports $eco_route_port_hold_ports] {
  dict set port_hold_starts [get_full_name $port] 1
}
if {[dict size $port_hold_starts] != [llength $eco_route_port_hold_ports]} {
  fail "eco_route: a port of eco_route_port_hold_ports ($eco_route_port_hold_ports) is missing"
}
foreach end [find_timing_paths -path_delay min -scenes FF -from [get_ports $eco_route_port_hold_ports] \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -slack_max [sta::time_sta_ui [expr {$eco_route_port_hold_ps * 1e-12}]]] {
  set pin [[$end path] pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name $pin]
  if {![dict exists $holds $name]} {
    dict set holds $name [list $pin [get_property $end slack] $eco_route_port_hold_cell]
  }
}

# A search's path ends last only until the next search, so setup is read
# from the pins once the hold search is done.
dict for {name entry} $holds {
  lassign $entry pin slack cell
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $eco_route_hold_setup_ps} {
    dict unset holds $name
    continue
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  dict set holds $name [list $pin [sta::sta_to_db_net [get_nets -of_objects $pin]] $slack $setup \
    [expr {$x / $units}] [expr {$y / $units}] $cell]
}

set handle [open $reports/eco_route.txt w]
if {[dict size $splits] == 0 && [dict size $repeats] == 0 && [dict size $holds] == 0} {
  puts $handle "no input pin over $eco_route_slew_ps ps, no long wire on a failing setup path and no hold miss to mend: the routed layout is copied"
  close $handle
  foreach {inst old} $swaps {
    $inst swapMaster [$db findMaster $old]
  }
  write_db $build/6_eco_route.odb
  exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set changed {}
set index 0
dict for {name entry} $splits {
  lassign $entry db_net loads worst
  set x 0
  set y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [$load instance]] getLocation] lx ly
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  set x [expr {$x / [llength $loads] / double([$block getDbUnitsPerMicron])}]
  set y [expr {$y / [llength $loads] / double([$block getDbUnitsPerMicron])}]
  set buffer_name eco_slew_buf_$index
  set net_name    eco_slew_net_$index
  insert_buffer -buffer_cell $eco_route_buffer -load_pins $loads \
    -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  puts $handle [format "%-28s %3d loads, worst %.1f ps, %s at (%.2f, %.2f) um drives %s" $name \
    [llength $loads] $worst $buffer_name $x $y $net_name]
  lappend changed $db_net $net_name
  incr index
}
set index 0
dict for {name entry} $repeats {
  lassign $entry pin db_net slew distance x y slack
  set buffer_name eco_wire_buf_$index
  set net_name    eco_wire_net_$index
  insert_buffer -buffer_cell $eco_route_repeater -load_pins [list $pin] \
    -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  puts $handle [format "%-28s %.1f ps at %.1f um from its driver, path slack %.1f ps, %s at (%.2f, %.2f) um" \
    $name $slew $distance $slack $buffer_name $x $y]
  lappend changed $db_net $net_name
  incr index
}
set index 0
dict for {name entry} $holds {
  lassign $entry pin db_net slack setup x y cell
  set buffer_name eco_hold_buf_$index
  set net_name    eco_hold_net_$index
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  puts $handle [format "%-28s hold %.1f ps at FF, setup %.1f ps at SS, %s %s at (%.2f, %.2f) um" \
    $name $slack $setup $cell $buffer_name $x $y]
  lappend changed $db_net $net_name
  incr index
}

# Only the new buffers move in legalization.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# The split nets and the buffers' nets lose their wires and are routed
# again from the incremental global route's guides.
foreach {net net_name} $changed {
  foreach db_net [list $net [$block findNet $net_name]] {
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion

foreach {inst old} $swaps {
  $inst swapMaster [$db findMaster $old]
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# A route that stops with DRT-1231 (a pin without an access point) takes
# the wires of every net on the named pin's instance away and runs again,
# at most twice, as the tool's notes describe for an eco's route (see
# route_repair.tcl); any other error stops the stage.
set retries 0
set freed 0
# tee runs its command as given, without substitution, so the command is
# built as a list.
while {[catch {tee -variable route_log [list detailed_route -output_drc $reports/eco_route_drc.rpt \
                 -droute_end_iter $route_iterations -verbose 1]} err]} {
  if {$err ne "DRT-1231" || $retries >= 2
      || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
    error $err
  }
  incr retries
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route.tcl: no instance for the pin $pin of DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "eco_route: DRT-1231 at $pin; wires of its instance's nets destroyed, route again ($retries of 2)"
}

set violations 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/eco_route_drc.rpt]]
}
puts $handle [format "%-28s %d" "buffers inserted" [dict size $splits]]
puts $handle [format "%-28s %d" "repeaters inserted" [dict size $repeats]]
puts $handle [format "%-28s %d" "hold cells inserted" [dict size $holds]]
puts $handle [format "%-28s %d" "routes again for access" $retries]
puts $handle [format "%-28s %d" "DRC violations" $violations]
close $handle
puts [exec cat $reports/eco_route.txt]
if {$violations > 0} {
  fail "eco_route: $violations DRC violations after the eco's detailed route"
}

write_db $build/6_eco_route.odb
