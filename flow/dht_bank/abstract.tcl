# =============================================================================
# abstract.tcl : bank LEF and timing view of one corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# The committed SDC, without a driver on the clock pin
set ::abstract_view 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# -----------------------------------------------------------------------------
# Keep-outs over the whole outline
# -----------------------------------------------------------------------------
# The keep-out of each occupied layer is the box round that layer's shapes,
# so it grew with routing: the top edge moved from 136.913 um at global
# route to 137.399 um after detailed routing (run bank_route_H). A top built
# on the earlier views then differed from the routed partition's LEF in
# every keep-out (sign-off of run engine_route_C, 909 differences), and its
# wires could come into the gap. Each keep-out now covers the whole outline,
# which is the same at every stage. The pins lie on the south and east
# edges, inside the keep-outs as before.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set in_file [open $lef_file r]
set lines [split [read $in_file] "\n"]
close $in_file
set out {}
set in_obs 0
set layers 0
foreach line $lines {
  set word [lindex [string trim $line] 0]
  if {$in_obs && $word eq "RECT"} {
    continue
  }
  lappend out $line
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "LAYER"} {
    lappend out "     $outline"
    incr layers
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
  }
}
if {$layers == 0} {
  utl::error FLW 990 "Abstract: no keep-out layer found in $lef_file."
}
set out_file [open $lef_file w]
puts -nonewline $out_file [join $out "\n"]
close $out_file
utl::info FLW 991 "Abstract: keep-outs of $layers layers set to the outline, $outline"
