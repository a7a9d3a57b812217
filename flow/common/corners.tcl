# ============================================================================
# corners.tcl
# Session set-up with the slow and fast corners loaded
# ============================================================================

# setup.tcl reads Liberty without a corner, which STA refuses once corners
# are defined. Its reads are therefore sent to the slow corner here, and the
# fast views are read after it.
define_corners SS FF
rename read_liberty read_liberty_any
proc read_liberty {file} {
  read_liberty_any -corner SS $file
}
source flow/common/setup.tcl
rename read_liberty ""
rename read_liberty_any read_liberty

# The FF RVT tables carry a few XOR and half-adder arcs that the SS tables
# split differently. Those cells keep their slow arcs at the fast corner.
suppress_message STA 1111

foreach vt $place_vts {
  set name [dict get $flavour_tags $vt]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty -corner FF $kit/lib/NLDM/asap7sc7p5t_${group}_${name}_FF_nldm_${date}.lib.gz
  }
  read_liberty -corner FF $kit/lib/NLDM/asap7sc7p5t_SEQ_${name}_FF_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty -corner FF [string map {CORNER FF} $lib]
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# One line each for setup at SS and hold at SS and FF, appended to report
proc timing_summary {stage report} {
  set handle [open $report a]
  foreach {scene check} {SS max SS min FF min} {
    set scene_object [sta::find_scene $scene]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene_object $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $check]]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set line [format "%-8s %-6s %-3s  WNS %8.1f ps  TNS %10.1f ps" $stage $name $scene $worst $total]
    puts $line
    puts $handle $line
  }
  close $handle
}
