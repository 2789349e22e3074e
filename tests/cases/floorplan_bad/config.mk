# =============================================================================
# config.mk : settings of the bad floorplan case
# =============================================================================

# Wrong on purpose: the partition routes up to M5 and keeps a 1 um halo
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
