# =============================================================================
# route_fix.tcl : route again the nets that the route stage left in violation
# =============================================================================
# Run by the fix stage of a level (mk/flow.mk), in a session of its own, on
# the route stage's filled database as it came out of that stage
# (ROUTE_FIX_INPUT). It writes 5_route.odb.
#
# The route stage's ECO routes each round with the stage's own end
# iteration. In run bank_route_I the first route ended clean, and the
# routes after the ECO rounds ended with 5, 9 and 12 violations, all in
# one spot at the lower right corner of an SRAM, where the rounds' new
# buffers stand: sign-off found two M2 shorts and one M3 spacing error
# there. This stage takes the router's last report, removes the wires of
# every signal net that it names and of every signal net with a shape in a
# box round each violation, and routes those nets again. Every other wire
# stays as it is. With no violation in the report, the database is written
# unchanged.
#
# With ROUTE_FIX_WHOLE set, the stage routes every net again instead, from
# a fresh global route with the level's own settings, as the route stage's
# first route does. Run bank_route_K's ECO rounds jammed one SRAM corner,
# where 38 buffers stand in a 5 um square. There, rerouting the 2,194 nets
# round the violations left 86 of them, unchanged over the last five
# iterations. Moving the cells out first sent 86 nets round detours of
# more than 100 um (commit e2b3515). Routed whole from a fresh global
# route, the same database was clean after 9 iterations at 8 threads
# (runs/bank_eco.rst, section 14).

source $::env(SCRIPTS_DIR)/load.tcl
set ::fix_dir [file dirname [file normalize [info script]]]
source [file join $::fix_dir eco_lib.tcl]
load_design $::env(ROUTE_FIX_INPUT) 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# The router's last report
# -----------------------------------------------------------------------------
# The route stage writes 5_route_drc.rpt after its first route and
# 5_eco<N>_drc.rpt after the route of ECO round N. Only reports written
# after the first route's database count, so that an earlier run's leftover
# rounds are not read.
set first_route $::env(RESULTS_DIR)/5_2_drt.odb
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $first_route]} {
  set best 0
  foreach path [glob -nocomplain $::env(REPORTS_DIR)/5_eco*_drc.rpt] {
    if {![regexp {/5_eco([0-9]+)_drc\.rpt$} $path -> round]} continue
    if {[file mtime $path] < [file mtime $first_route]} continue
    if {$round > $best} {
      set best $round
      set report $path
    }
  }
}
if {![file readable $report]} {
  utl::error FLW 980 "Route fix: the router's report $report is missing."
}

set channel [open $report]
set text [read $channel]
close $channel

set boxes {}
set named [dict create]
set count 0
foreach line [split $text "\n"] {
  if {[string match "violation type:*" $line]} {
    incr count
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    # The report escapes brackets as the database does, so the line is
    # split on spaces and not read as a Tcl list, which would drop them
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set named $name 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
               $line -> x0 y0 x1 y1 layer]} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|comment)} $line]} {
    utl::error FLW 981 "Route fix: line not understood in $report: $line"
  }
}
if {[llength $boxes] != $count} {
  utl::error FLW 982 "Route fix: $count violations but [llength $boxes] boxes in $report."
}
utl::info FLW 983 "Route fix: $count violations in [file tail $report]."

if {$count == 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 984 "Route fix: nothing to route again; 5_route.odb is the route stage's."
  # The script runs at the top level of its session, where return fails
  # (run engine_route_F stopped here): the flow's own scripts exit so too.
  exit
}

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------
# Every signal net named in a violation, and every signal net with a wire
# shape within ROUTE_FIX_MARGIN um of one, so that the router has room to
# move its neighbours as well.
set margin [expr {round($::env(ROUTE_FIX_MARGIN) * $dbu)}]
set grown {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend grown [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
}

# Whether any shape of a wire meets any of the boxes
proc wire_near {wire boxes} {
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set dirty [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $named $name]} {
    dict set dirty $name $net
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[wire_near $wire $grown]} {
    dict set dirty $name $net
  }
}
foreach name [dict keys $named] {
  if {![dict exists $dirty $name] && $name ni {VDD VSS}} {
    utl::error FLW 985 "Route fix: net $name of the report is not in the database."
  }
}

# Every other signal net of a standard cell that one of those nets reaches.
# With such a net kept, the router looked for new access points on the
# cell and found none on the kept pin: the first fix stage of run
# bank_route_K stopped with DRT-1231 on u_inflight/g_entry[2].copy[203]
# D after removing the wires of 432 nets. Clock nets and macro pins stay
# as they are.
set reached [dict create]
dict for {name net} $dirty {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL"} continue
      if {[$other_net getSigType] in {POWER GROUND CLOCK}} continue
      set other_name [$other_net getName]
      if {![dict exists $dirty $other_name]} {
        dict set reached $other_name $other_net
      }
    }
  }
}
utl::info FLW 988 "Route fix: [dict size $dirty] nets near the violations, [dict size $reached] more on their cells."
set dirty [dict merge $dirty $reached]

# -----------------------------------------------------------------------------
# Route again
# -----------------------------------------------------------------------------
remove_fillers
if {[info exists ::env(ROUTE_FIX_WHOLE)] && $::env(ROUTE_FIX_WHOLE)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  utl::info FLW 976 "Route fix: wires of all $destroyed nets removed and routed again from a new global route, [dict size $named] nets named in the report."
} else {
  global_route -start_incremental
  set destroyed [eco_destroy_wires $dirty]
  global_route -end_incremental -allow_congestion
  utl::info FLW 986 "Route fix: wires of $destroyed nets removed, [dict size $named] named in the report."
}

# The level's global route hook may wrap global_route so that incremental
# calls do nothing; the retries below need them, so they call the command
# under it.
set incremental_route global_route
if {[llength [info commands ::flow_global_route]]} {
  set incremental_route ::flow_global_route
}

# The route stage's own arguments (detail_route.tcl of the flow)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt \
                     -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
foreach {var flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k
                    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                    DISABLE_VIA_GEN -disable_via_gen REPAIR_PDN_VIA_LAYER -repair_pdn_vias
                    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $flag $::env($var)
  }
}
# A pin that the router finds no access point for stops it (DRT-1231). The
# second fix stage of run bank_route_K stopped so on the D pin of
# u_inflight/g_entry[2].copy[203], away from the violations, after its own
# net and 2,100 others had lost their wires. Each such pin gets every wire
# within ROUTE_FIX_MARGIN um of its cell removed, and the route runs again,
# up to four times. The router's messages are copied to a file of this
# stage so that the pins can be read back. Returns the number of
# violations that the router's report lists at the end.
proc fix_detailed_route {drc_report route_log} {
  global block margin incremental_route
  set call_args $::route_args
  lset call_args [expr {[lsearch -exact $call_args -output_drc] + 1}] $drc_report
  set handled {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$call_args]} route_error]} {
      break
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {$pin ni $handled && $pin ni $pins} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0 || $attempt >= 4} {
      utl::error FLW 989 "Route fix: the router stopped ($route_error) with no new pin to clear, attempt $attempt."
    }
    set cell_boxes {}
    foreach pin $pins {
      lappend handled $pin
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 979 "Route fix: cell $inst_name of pin $pin is not in the database."
      }
      set box [$inst getBBox]
      lappend cell_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set cleared [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      if {[wire_near $wire $cell_boxes]} {
        dict set cleared [$net getName] $net
      }
    }
    $incremental_route -start_incremental
    set removed [eco_destroy_wires $cleared]
    $incremental_route -end_incremental -allow_congestion
    utl::warn FLW 978 "Route fix: no access point on [join $pins {, }]; wires of $removed nets round their cells removed, route attempt [expr {$attempt + 1}]."
  }
  if {![file readable $drc_report]} {
    utl::error FLW 980 "Route fix: the router's report $drc_report is missing."
  }
  set channel [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $left
}

set left [fix_detailed_route $::env(REPORTS_DIR)/5_fix_drc.rpt $::env(LOG_DIR)/5_4_route_fix_drt.log]
utl::info FLW 977 "Route fix: $left violations after the route."

# -----------------------------------------------------------------------------
# Repair after the whole route
# -----------------------------------------------------------------------------
# The route ECO's repair was made on its rounds' own wires, and a whole
# route undoes part of it: K's database routed whole read setup -18.1 ps
# and hold -6.1 ps at the partition's own SDC, against +18.4 ps and +3.9 ps
# on its last ECO round (runs/bank_eco.rst, section 14). The stage therefore
# extracts the new route and repairs on it, with as few wire changes as it
# can: setup with VT swaps only, which keep each cell's footprint, then
# hold with the route ECO's margin, and repair_design only if a slew or
# capacitance limit is over. In a scratch session on that database, the
# VT swaps (7 cells) took setup to +32.0 ps. Each cell that repair adds or
# changes is legalized with the others locked, as in the route ECO, and
# only the nets on those cells are routed again.
#
# Extraction runs in a process of its own on a written copy (extract.tcl),
# for the reason that route_eco.tcl gives: extract_parasitics drops the
# router's patches from the database that it runs in. The SPEF is read for
# each corner, since one read_spef applies to the first corner only.
proc fix_extract {odb spef} {
  orfs_write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit \
    [file join $::fix_dir extract.tcl] >@ stdout 2>@ stderr
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
}

proc fix_figures {label} {
  utl::info FLW 964 [format "Route fix %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violators %d, capacitance violators %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc fix_inst_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc fix_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

if {[info exists ::env(ROUTE_FIX_WHOLE)] && $::env(ROUTE_FIX_WHOLE)} {
  foreach var {ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
    if {![info exists ::env($var)]} {
      utl::error FLW 966 "Route fix: $var is not set."
    }
  }
  eco_hold_only_delay_cells
  # Global-route parasitics for the nets that repair makes, which have no
  # extraction; the scratch session above read them so, and repair_timing
  # stopped with a segmentation fault in the sessions without a global route
  estimate_parasitics -global_routing
  fix_extract $::env(RESULTS_DIR)/5_4_fix_routed.odb $::env(RESULTS_DIR)/5_4_fix_routed.spef
  fix_figures "after the whole route"
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_fix_before_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_fix_before_hold.rpt

  set kept_insts [dict create]
  foreach inst [$block getInsts] {
    dict set kept_insts [$inst getName] [fix_inst_key $inst]
  }
  set kept_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set kept_nets [$net getName] [fix_net_terms $net]
  }

  $incremental_route -start_incremental
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set name [$inst getName]
    if {[dict exists $kept_insts $name] && [dict get $kept_insts $name] eq [fix_inst_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  if {[info exists ::env(ECO_PRE_LEGALIZE_TCL)] && $::env(ECO_PRE_LEGALIZE_TCL) ne ""} {
    source $::env(ECO_PRE_LEGALIZE_TCL)
  }
  if {[info exists ::env(ECO_DETAIL_PLACEMENT_ARGS)]} {
    detailed_placement {*}$::env(ECO_DETAIL_PLACEMENT_ARGS)
  } elseif {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept_insts $name] && [dict get $kept_insts $name] eq [fix_inst_key $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $kept_nets $name] || [dict get $kept_nets $name] ne [fix_net_terms $net]} {
      dict set touched $name $net
    }
  }
  set removed [eco_destroy_wires $touched]
  $incremental_route -end_incremental -allow_congestion
  utl::info FLW 965 "Route fix: repair changed or added $changed cells; [dict size $touched] nets touched, wires of $removed removed."
  set left [fix_detailed_route $::env(REPORTS_DIR)/5_fix_repair_drc.rpt $::env(LOG_DIR)/5_4_route_fix_repair_drt.log]
  fix_extract $::env(RESULTS_DIR)/5_4_fix_repaired.odb $::env(RESULTS_DIR)/5_4_fix_repaired.spef
  fix_figures "after repair"
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_fix_after_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_fix_after_hold.rpt
}

if {$left} {
  utl::warn FLW 987 "Route fix: $left violations left after the route; sign-off judges them."
} else {
  utl::info FLW 987 "Route fix: no violation left."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
