# ============================================================================
# rdr_tile_m6.tcl
# Tile settings that route signals up to M6
# ============================================================================

source flow/rdr_tile/config.tcl

# One layer above the tile's limit, which the floorplan check must refuse
set max_routing M6
