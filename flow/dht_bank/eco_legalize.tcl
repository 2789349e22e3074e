# =============================================================================
# eco_legalize.tcl : ECO cells off the SRAM row before legalization
# =============================================================================
# Sourced by flow/eco/route_eco.tcl (ECO_PRE_LEGALIZE_TCL) once every cell
# that the ECO left unchanged is locked. Repair on SRAM pin nets can put a
# buffer over the SRAM row, which has no rows; like the earlier stages, the
# ECO moves such cells down to the band below their channel (legalize.tcl).
move_cells_below_macros
