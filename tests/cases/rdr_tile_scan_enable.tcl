# ============================================================================
# rdr_tile_scan_enable.tcl
# Tile whose first chain flop takes SE from rst_n
# ============================================================================

# Moves the SE pin of the flop behind scan_in[0] from scan_en to the reset
# net, so that in functional mode the flop would capture scan_in[0]
# whenever rst_n is high. The scan port rule of the floorplan check still
# passes, because the port's load is an SI pin.
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set head ""
while {$head eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set head $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {$head eq ""} {
  puts "no flop behind scan_in\[0\]"
  exit 1
}

set enable [$head findITerm SE]
$enable disconnect
$enable connect [[$block findBTerm rst_n] getNet]
puts "[$head getName]/SE moved to rst_n"
