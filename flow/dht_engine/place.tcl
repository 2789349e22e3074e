# =============================================================================
# place.tcl : top scan chains and checks after global placement
# =============================================================================

# The top's own flops form four chains on scan_in[19:16] and scan_out[19:16].
# The partitions' chains pass through bits 15:0 untouched.
scan_stitch_by_location 4 scan_in scan_out BUFx2_ASAP7_75t_R 16

check_macros_legal
check_supplies
check_constrained
