# =============================================================================
# final_pre.tcl : M8 and M9 resistance for the drop analysis
# =============================================================================

# The platform gives the mesh layers no resistance, which stops the drop
# analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
