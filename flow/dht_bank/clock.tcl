# =============================================================================
# clock.tcl : timing repair after the clock tree
# =============================================================================

attach_macro_clock_pins BUFx12f_ASAP7_75t_L

# Port budgets follow the built tree, so the SDC is read again with the
# propagated clock before repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# -----------------------------------------------------------------------------
# Repair on global route parasitics
# -----------------------------------------------------------------------------
# Placement parasitics miss the detours around the SRAM row. The claim paths
# met timing with them and missed by 145 ps after global routing, mostly in
# the wires of the fanout trees from the claim state (runs/bank_route.rst).
# The global route stage cannot repair, since its incremental reroute stops on
# any overflow, so a trial global route here gives the parasitics, and the
# stage routes again from the start. SLVT cells are allowed from here on.
source [file join [file dirname [info script]] route_pre.tcl]
pin_access
global_route {*}$::env(BANK_GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# Slew and capacitance were repaired last on placement parasitics, and
# sign-off of run bank_route_G5 found 167 pins over the slew limit at SS.
# They are repaired here on the global route, with the margins of config.mk.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
