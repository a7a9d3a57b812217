# ============================================================================
# tulle_rdr_bus_heavy_load.sdc
# Bad case: every bus output far over its load
# ============================================================================

set_load 5000 [get_ports bus_out*]
