# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching in odb
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7, so both steps edit the database
# directly. Ports scan_en, scan_in[k] and scan_out[k] come from the RTL.

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# Swap every DFFHQNx<n> for SDFHx<n> of the same flavour, under the same
# instance name, with SE on scan_en. SI stays open until stitching.
proc scan_swap {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive flavour]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      fail "no scan twin for $old_master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }

  # Anything sequential that is left has no scan twin.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
      fail "[$inst getName] ($master) cannot be scanned"
    }
  }
  puts "scan_swap: $swapped flops replaced"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position of a point along the pin edge and its distance into the core
proc scan_edge_frame {edge x y} {
  switch -- $edge {
    bottom  { return [list $x $y] }
    top     { return [list $x [expr {-$y}]] }
    west    { return [list $y $x] }
    east    { return [list $y [expr {-$x}]] }
    default { fail "scan_stitch: unknown edge $edge" }
  }
}

# Split the flops into stripes across the pin edge of nearly equal count,
# one a chain, and run each chain into the core along one half of its
# stripe and back along the other, so that it starts and ends near the
# pin edge. Stripes go to the chains in the order of their scan_in pins
# along that edge.
proc scan_stitch {chains max_length edge ports report} {
  lassign $ports in_port out_port
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_centre $inst] x y
      lappend flops [list $inst {*}[scan_edge_frame $edge $x $y]]
    }
  }
  set count [llength $flops]
  if {$count == 0} {
    fail "scan_stitch: no scan flops"
  }
  if {$count > $chains * $max_length} {
    fail "scan_stitch: $count flops do not fit $chains chains of $max_length"
  }

  set pins {}
  for {set k 0} {$k < $chains} {incr k} {
    set bterm [$block findBTerm "$in_port\[$k\]"]
    if {$bterm eq "NULL" || [$block findBTerm "$out_port\[$k\]"] eq "NULL"} {
      fail "scan_stitch: chain $k has no $in_port or $out_port port"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pins [list $k [lindex [scan_edge_frame $edge [$box xMin] [$box yMin]] 0]]
  }
  set pins [lsort -integer -index 1 $pins]

  set flops [lsort -integer -index 1 $flops]
  set handle [open $report w]
  puts $handle [format "%-6s %7s  %-40s %s" chain length first last]
  set start 0
  for {set stripe_index 0} {$stripe_index < $chains} {incr stripe_index} {
    set k [lindex $pins $stripe_index 0]
    set length [expr {($count * ($stripe_index + 1)) / $chains - ($count * $stripe_index) / $chains}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {($length + 1) / 2}]
    set inward  [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set outward [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach flop [concat $inward $outward] {
      lappend order [lindex $flop 0]
    }

    set net [[$block findBTerm "$in_port\[$k\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_${k}_[$inst getName]"]
        $output connect $net
      }
    }
    scan_drive_port "$out_port\[$k\]" $net

    set first [string map {\\ ""} [[lindex $order 0] getName]]
    set last  [string map {\\ ""} [[lindex $order end] getName]]
    puts $handle [format "%-6d %7d  %-40s %s" $k $length $first $last]
  }
  close $handle
  puts "scan_stitch: $count flops in $chains chains"
}

# The RTL ties scan_out low. Walk back from the port through any buffers
# to the tie cell, remove the tie and drive the buffer chain from net.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set target $port_net
  while 1 {
    set driver ""
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "$port has no driver to replace"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      fail "$port is driven by $master, not by a tie"
    }
    set target [[$inst findITerm A] getNet]
  }

  # A tie on the port net itself becomes a port buffer.
  if {$target eq $port_net} {
    set flavour [lindex [split [[$inst getMaster] getName] _] end]
    odb::dbInst_destroy $inst
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port]_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [[$block findBTerm $port] getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    return
  }

  set loads {}
  foreach iterm [$target getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    fail "$port shares its tie with other logic"
  }
  odb::dbInst_destroy $inst
  set load [lindex $loads 0]
  $load disconnect
  $load connect $net
  odb::dbNet_destroy $target
}
