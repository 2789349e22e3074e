# =============================================================================
# eco.tcl : timing and electrical ECO on the routed partition
# =============================================================================
# Reads the detailed route (5_2_drt.odb), extracts it, repairs slew,
# capacitance, setup and hold on the extracted wires, legalizes only the
# cells that repair added or resized, routes again, and writes
# 5_2_route.odb for the fill and final stages. With nothing to repair it
# writes the detailed route unchanged.
#
# Repair before detailed routing works on global route parasitics. In run
# bank_route_G5 the routed wires then cost 55 ps of setup on the claim paths
# and left 167 pins over the slew limit and 16 hold misses at FF, which only
# a repair on the routed wires can see.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# -----------------------------------------------------------------------------
# Extraction and figures
# -----------------------------------------------------------------------------
proc eco_extract {spef} {
  if {![info exists ::eco_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst setup and hold slack and the slew and capacitance violator counts,
# one line each, so that the log states the ECO's effect
proc eco_figures {label} {
  # STA gives seconds
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  utl::info FLW 960 [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violators %d, capacitance violators %d" \
    $label $setup $tns $hold $slew $cap]
}

eco_extract $results/5_2_drt.spef
eco_figures before
report_checks -path_delay max -group_path_count 5 -format end > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/eco_before_hold.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
  utl::info FLW 963 "ECO: nothing to repair, the detailed route goes on unchanged."
  orfs_write_db $results/5_2_route.odb
  exit
}

# Each cell's master and location before repair, to find what repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only the cells that repair added or resized move in legalization
set touched {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  } else {
    lappend touched $inst
  }
}
utl::info FLW 961 "ECO: [llength $touched] cells added or resized."
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Routing again
# -----------------------------------------------------------------------------
# The detailed router has no incremental mode here: run on a routed
# database that kept its wires, it routed every net again on top of them
# (1.28 million violations in a trial on run bank_route_G5). So every signal
# wire goes, global routing runs again with the flow's settings, and the
# router starts from its guides.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 962 "ECO: wires of $destroyed nets removed."

source [file join [file dirname [info script]] route_pre.tcl]
pin_access
global_route {*}$::env(BANK_GLOBAL_ROUTE_ARGS)

set route_args [list -output_drc $reports/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# -----------------------------------------------------------------------------
# Figures after repair and the database for the fill stage
# -----------------------------------------------------------------------------
eco_extract $results/5_2_eco.spef
eco_figures after
report_checks -path_delay max -group_path_count 5 -format end > $reports/eco_after_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/eco_after_hold.rpt

orfs_write_db $results/5_2_route.odb
