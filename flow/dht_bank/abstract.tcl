# =============================================================================
# abstract.tcl : bank LEF and timing view of one corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# -----------------------------------------------------------------------------
# Input transition of the views
# -----------------------------------------------------------------------------
# The views' constraints are single values, written at one input transition.
# With the SDC's BUFx4 driver that transition is about 15 ps, and the top
# delivered up to 1,680 ps at the pins, unseen, because the views had no
# limit on their inputs (run engine_route_F: 1,646 of 3,444 partition inputs
# over 320 ps at SS). The first cell behind such a pin, a hold buffer, then
# took 612 ps instead of 105 ps, and the flat timing of the pool response
# paths missed setup by up to 530.6 ps while the top's own timing met it.
#
# Each input pin of every view now carries the kit's slew limit as its
# max_transition, so the top's repair and its checks hold the pins to it.
# The slow and typical views are written with that transition at every data
# input, so that their setup constraints hold up to the limit. The fast view
# keeps the SDC's driver: a sharp edge gives the least delay inside, which is
# the bound that its hold constraints need.
set pin_slew_limit 320.0
set input_slew [dict get {slow 320.0 typ 320.0 fast 0} $corner]

# The committed SDC, without a driver on the clock pin. Where the view is
# written at the limit, the SDC's drivers are left out, since a driving cell
# takes precedence over set_input_transition.
set ::abstract_view 1
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
if {$input_slew > 0} {
  rename set_driving_cell abstract_set_driving_cell
  proc set_driving_cell {args} {}
}
read_sdc $::env(BLOCK_SDC)
if {$input_slew > 0} {
  rename set_driving_cell {}
  rename abstract_set_driving_cell set_driving_cell
  set_input_transition $input_slew [all_inputs -no_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $lib_file

# The slew limit on every input pin but the clock and the supplies
set in_file [open $lib_file r]
set lines [split [read $in_file] "\n"]
close $in_file
set out {}
set pin ""
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
    if {$pin ni {clk VDD VSS}} {
      lappend out "${indent}max_transition : $pin_slew_limit;"
      incr limited
    }
    set pin ""
  } elseif {[regexp {^\s*direction\s*:} $line]} {
    set pin ""
  }
}
set expected [llength [all_inputs -no_clocks]]
if {$limited != $expected} {
  utl::error FLW 992 "Abstract: max_transition written on $limited input pins of $lib_file, expected $expected."
}
set out_file [open $lib_file w]
puts -nonewline $out_file [join $out "\n"]
close $out_file
utl::info FLW 993 "Abstract: max_transition $pin_slew_limit ps on $limited input pins, views written at [expr {$input_slew > 0 ? "$input_slew ps" : "the SDC's driver"}]"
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
