# ============================================================================
# rdr_tile_scan_load.tcl
# Tile with scan_in[0] wired to a functional D pin
# ============================================================================

# Moves the D pin of the first flop found onto the net of scan_in[0], so
# that the scan port would carry functional data.
set scan_net [[$block findBTerm "scan_in\[0\]"] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $scan_net
    break
  }
}
