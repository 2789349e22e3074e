# =============================================================================
# post_route_eco.tcl : one more ECO round on the routed and filled database
# =============================================================================
# Run as a stage of its own after the detailed route stage (mk/flow.mk), in
# a new session. It reads 5_3_fillcell.odb and writes 5_route.odb, which the
# final stage reads, so that running it again gives the same result.
#
# The route stage's two rounds left run bank_route_H3 at setup -5.1 ps
# (8 input paths), 5 pins over the slew limit and one over the capacitance
# limit at sign-off. This round repairs with the wider margins that the
# stage's command line gives, and routes the touched nets again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
remove_fillers

# The route stage's arguments, as detail_route.tcl builds them
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_late_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# route_eco.tcl writes its extraction files to RESULTS_DIR: they go to a
# folder of their own, so that the route stage's files stay as they were.
set late_eco_results $::env(RESULTS_DIR)
file mkdir $late_eco_results/late_eco
set ::env(RESULTS_DIR) $late_eco_results/late_eco
source [file join [file dirname [file normalize [info script]]] route_eco.tcl]
set ::env(RESULTS_DIR) $late_eco_results

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $late_eco_results/5_route.odb
