# ============================================================================
# pdn.tcl
# Tile power grid up to the M5 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the supply pins, where the top drops its via stacks
# from M8 and M9.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer $supply_layer -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $supply_layer]

pdngen
