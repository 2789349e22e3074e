# =============================================================================
# extract.tcl : RCX extraction of a written database
# =============================================================================
# Run by route_eco.tcl as a process of its own, so that the routing session
# keeps the router's patches, which extract_parasitics drops.

read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
