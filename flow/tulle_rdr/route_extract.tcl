# ============================================================================
# route_extract.tcl
# Extraction of the routed top for the post-route repair, in a session of
# its own
# ============================================================================

# The repair session must not extract: in run R18 the repair stage
# extracted the routed top in the session that then routed the changed
# nets again, and the router's first iteration went over every net and
# stood at 2,387,438 violations before it stopped with a segmentation
# fault. Extraction drops the router's patches from the session's copy
# of the layout (eco.tcl applies its swaps to the routed database for the
# same reason). A trial of R19 that read the eco's extraction of the same
# layout from a file instead stood at 348 violations after the first
# iteration (route_repair.tcl).

source flow/common/corners.tcl

read_db $build/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_repair_in.spef
