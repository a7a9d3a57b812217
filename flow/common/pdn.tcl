# ============================================================================
# pdn.tcl
# Power grid and supply connection checks
# ============================================================================

source flow/common/setup.tcl

read_db $build/2_floorplan.odb
source flow/$level/pdn.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies $build/reports

write_db $build/3_pdn.odb
