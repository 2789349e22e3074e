# =============================================================================
# route_eco.tcl : repair on the routed wires, then route again
# =============================================================================
# POST_DETAIL_ROUTE_TCL of both levels. It runs in the detailed route stage's
# own session because the router keeps its view of the routed design there,
# so its second route leaves untouched nets alone.
#
# Extraction runs in a process of its own on a written copy of the database
# (extract.tcl). extract_parasitics drops the router's patches from the
# database it runs in: with it in this session (runs bank_route_H2 and
# engine_route_D, commit 0c97780), sign-off found 15,547 M2 minimum-area
# errors and 7,644 V1 enclosure errors in the partition that the router had
# left clean.

set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir eco_lib.tcl]
eco_hold_only_delay_cells
set eco_results $::env(RESULTS_DIR)
set eco_reports $::env(REPORTS_DIR)
set eco_block [ord::get_db_block]

foreach var {ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![info exists ::env($var)]} {
    utl::error FLW 969 "ECO: $var is not set."
  }
}

# -----------------------------------------------------------------------------
# Extraction and figures
# -----------------------------------------------------------------------------
# The SPEF is read for each corner of the session, because one read_spef
# applies it to the first corner only.
proc eco_extract {odb spef} {
  orfs_write_db $odb
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit \
    [file join $::eco_dir extract.tcl] >@ stdout 2>@ stderr
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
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

# Each net's terminals, and each cell's master, place and orientation, so
# that the nets that repair touched can be found afterwards. A buffer that
# repair removes, a cloned gate or a swapped pin changes the terminals of
# nets whose cells are unchanged.
proc eco_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc eco_inst_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Clock pins at the end of long wires
# -----------------------------------------------------------------------------
# The tree builder hangs a few registers straight on a trunk net. Run
# bank_route_H2 clocked u_ring_tx/ring_out_valid from a BUFx12 55 um away,
# and sign-off read 120.2 ps of clock slew there against 60 ps; run
# engine_route_D read 99.1 ps at u_passthru/stage1[4]. Each clock pin whose
# slew at the slow corner is over ECO_CLOCK_SLEW (ps) gets a buffer of its
# own, placed halfway between the net's driver and the pin, so that each
# half of the wire is a quarter of the RC of the whole.
# Register clock pins. Macro clock pins are left out: sign-off judges clock
# slew at registers, and the SRAMs' clock pins were placed on the tree for
# their arrival (flow/lib/clock.tcl).
proc eco_register_clock_pins {} {
  set db [ord::get_db]
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[$db findMaster [[[$pin instance] cell] name]] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc eco_clock_pins {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 970 "ECO: clock buffer $::env(ECO_CLOCK_BUFFER) not found."
  }
  set limit [expr {$::env(ECO_CLOCK_SLEW) * 1e-12}]
  set found {}
  foreach pin [eco_register_clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  set added 0
  foreach entry $found {
    lassign $entry pin slew
    set name [sta::get_full_name $pin]
    # The database escapes the brackets of a name that STA gives plain:
    # run engine_route_E stopped here on u_pool/g_sram[1].u_sram/u_ram/clk.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 971 "ECO: clock pin $name not found in the database."
    }
    set net [$iterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 972 "ECO: clock pin $name has no driving cell; left as it is."
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {($driver_x + $pin_x) / 2}]
    set y [expr {($driver_y + $pin_y) / 2}]
    set buffer [odb::dbInst_create $block $master "eco_clkbuf_$added"]
    set new_net [odb::dbNet_create $block "eco_clknet_$added"]
    $new_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $net
    foreach term [$buffer getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $new_net
      }
    }
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 973 [format "ECO: %s at %.1f ps of clock slew gets %s from %s" \
      $name [expr {$slew * 1e12}] [$buffer getName] [[$driver getInst] getName]]
    incr added
  }
  if {$added} {
    global_connect
  }
  utl::info FLW 974 "ECO: $added clock pins over $::env(ECO_CLOCK_SLEW) ps got a buffer of their own."
}

# -----------------------------------------------------------------------------
# One round: repair, legalize, route again
# -----------------------------------------------------------------------------
proc eco_round {round} {
  set block [ord::get_db_block]
  set eco_insts [dict create]
  foreach inst [$block getInsts] {
    dict set eco_insts [$inst getName] [eco_inst_key $inst]
  }
  set eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set eco_nets [$net getName] [eco_net_terms $net]
  }

  global_route -start_incremental

  if {$round == 1} {
    eco_clock_pins
  }
  # The delay cells serve the hold repair only (eco_lib.tcl)
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Only the cells that repair added or resized move in legalization. A
  # level may move new cells off areas without rows first
  # (ECO_PRE_LEGALIZE_TCL).
  set eco_kept {}
  set eco_new 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set name [$inst getName]
    if {[dict exists $eco_insts $name] && [dict get $eco_insts $name] eq [eco_inst_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend eco_kept $inst
    } else {
      incr eco_new
    }
  }
  utl::info FLW 961 "ECO round $round: $eco_new cells added or resized."
  if {[info exists ::env(ECO_PRE_LEGALIZE_TCL)] && $::env(ECO_PRE_LEGALIZE_TCL) ne ""} {
    source $::env(ECO_PRE_LEGALIZE_TCL)
  }
  # The level's own bounds for the legalizer's moves
  if {[info exists ::env(ECO_DETAIL_PLACEMENT_ARGS)]} {
    detailed_placement {*}$::env(ECO_DETAIL_PLACEMENT_ARGS)
  } elseif {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  } else {
    detailed_placement
  }
  foreach inst $eco_kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set eco_dirty [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_insts $name] && [dict get $eco_insts $name] eq [eco_inst_key $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set eco_dirty [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $eco_nets $name] || [dict get $eco_nets $name] ne [eco_net_terms $net]} {
      dict set eco_dirty $name $net
    }
  }
  set eco_destroyed [eco_destroy_wires $eco_dirty]
  # Overflow is left to the detailed router, so that the incremental global
  # route does not rip up other nets through crowded cells
  global_route -end_incremental -allow_congestion
  utl::info FLW 962 "ECO round $round: [dict size $eco_dirty] nets touched, wires of $eco_destroyed removed."

  # The stage's own arguments, for the same number of rounds
  if {[info exists ::all_args]} {
    set eco_route_args $::all_args
  } else {
    utl::error FLW 968 "ECO: the detailed route arguments of the stage are not visible."
  }
  set eco_index [lsearch -exact $eco_route_args -output_drc]
  if {$eco_index >= 0} {
    lset eco_route_args [expr {$eco_index + 1}] $::env(REPORTS_DIR)/5_eco${round}_drc.rpt
  }
  detailed_route {*}$eco_route_args
}

proc eco_clean {} {
  expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}

# -----------------------------------------------------------------------------
# Rounds
# -----------------------------------------------------------------------------
# Up to ECO_ROUNDS rounds. Each extracts the route as it stands, in a process
# of its own, and stops the loop once nothing is left to repair. Run
# bank_route_H2 ended its single round at setup -8.6 ps and 22 slew pins:
# the repair's new nets were routed longer than the estimate it had used.
foreach var {ECO_ROUNDS ECO_CLOCK_SLEW ECO_CLOCK_BUFFER} {
  if {![info exists ::env($var)]} {
    utl::error FLW 969 "ECO: $var is not set."
  }
}
eco_extract $eco_results/5_2_drt.odb $eco_results/5_2_drt.spef
eco_figures before
report_checks -path_delay max -group_path_count 5 -format end > $eco_reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $eco_reports/eco_before_hold.rpt

# A clock pin over the slew limit counts as work too
proc eco_clock_pins_over {} {
  set limit [expr {$::env(ECO_CLOCK_SLEW) * 1e-12}]
  set count 0
  foreach pin [eco_register_clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) > $limit} {
      incr count
    }
  }
  return $count
}

if {[eco_clean] && [eco_clock_pins_over] == 0} {
  utl::info FLW 963 "ECO: nothing to repair, the detailed route goes on unchanged."
  return
}

for {set eco_round_number 1} {$eco_round_number <= $::env(ECO_ROUNDS)} {incr eco_round_number} {
  eco_round $eco_round_number
  eco_extract $eco_results/5_2_eco${eco_round_number}.odb $eco_results/5_2_eco${eco_round_number}.spef
  set eco_done [expr {[eco_clean] && [eco_clock_pins_over] == 0}]
  if {$eco_done || $eco_round_number == $::env(ECO_ROUNDS)} {
    eco_figures after
  } else {
    eco_figures "after round $eco_round_number"
  }
  utl::info FLW 975 "ECO round $eco_round_number: [eco_clock_pins_over] clock pins over $::env(ECO_CLOCK_SLEW) ps."
  report_checks -path_delay max -group_path_count 5 -format end > $eco_reports/eco_after${eco_round_number}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $eco_reports/eco_after${eco_round_number}_hold.rpt
  if {$eco_done} break
}
