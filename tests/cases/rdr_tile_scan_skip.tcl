# ============================================================================
# rdr_tile_scan_skip.tcl
# Chain fault that scan_shift.sh must catch
# ============================================================================

# Reads SCAN_BAD_IN (a routed tile) and writes SCAN_BAD_OUT with the first
# flop of chain 3 left out: the second flop takes its SI from scan_in[3],
# so the chain is one flop shorter than the chain report says.

read_db $::env(SCAN_BAD_IN)
set block [ord::get_db_block]

# First scan input on a net, through buffers and hold buffers
proc first_scan_input {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  puts "no scan input found"
  exit 1
}

set first  [first_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]]
set second [first_scan_input [[[$first getInst] findITerm QN] getNet]]
puts "skipped [[$first getInst] getName], [[$second getInst] getName] now fed from scan_in\[3\]"

$second disconnect
$second connect [$first getNet]

write_db $::env(SCAN_BAD_OUT)
