# ============================================================================
# query.tcl
# Netlist queries shared by the top level scripts
# ============================================================================

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Rounds up to a whole number of steps
proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Last number in an instance name, such as the 3 of gen_tile[3].u_tile or
# of u_sram_3
proc name_index {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}

proc is_register {inst} {
  global register_masters
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists register_masters($name)]} {
    set register_masters($name) 0
    if {![$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set register_masters($name) 1
        }
      }
    }
  }
  return $register_masters($name)
}

# buffer, inverter or an empty string, from the cell's Liberty function,
# kept by master name because the Liberty look-up is slow
proc repeater_kind {inst} {
  global repeater_kinds
  set name [[$inst getMaster] getName]
  if {[info exists repeater_kinds($name)]} {
    return $repeater_kinds($name)
  }
  set kind ""
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell ne "" && [$cell is_buffer]} {
    set kind buffer
  } elseif {$cell ne "" && [$cell is_inverter]} {
    set kind inverter
  }
  set repeater_kinds($name) $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net seen through buffers and inverters, as {object inversions}
# pairs, where the object is an input ITerm or an output BTerm
proc loads_through_repeaters {net {inversions 0}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [repeater_kind [$iterm getInst]]
    if {$kind eq ""} {
      lappend found [list $iterm $inversions]
      continue
    }
    set next [expr {$inversions + ($kind eq "inverter")}]
    lappend found {*}[loads_through_repeaters [output_net [$iterm getInst]] $next]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

# Driver of a net seen back through buffers and inverters, as one
# {object inversions} pair, or an empty list for an undriven net
proc driver_through_repeaters {net {inversions 0}} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set kind [repeater_kind [$iterm getInst]]
    if {$kind eq ""} {
      return [list $iterm $inversions]
    }
    set next [expr {$inversions + ($kind eq "inverter")}]
    return [driver_through_repeaters [input_net [$iterm getInst]] $next]
  }
  return {}
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Pin order of the pass-through bus on both edges, west to east: the
# ingest block's bit 0 first, the valid after bit 511
proc bus_pin_order {side} {
  set order {}
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend order "bus_${side}_data\[$bit\]"
  }
  lappend order bus_${side}_valid
  return $order
}
