# =============================================================================
# eco_lib.tcl : procedures that the route ECO, the route fix and the top's
# global route stage share
# =============================================================================
# The flow sources hooks inside a procedure, so everything here is named from
# the global namespace.

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------
# Removes the wires of the nets in a dict of net name and net, so that the
# incremental global route and the detailed router route them again. Returns
# how many of them had a wire.
proc ::eco_destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# -----------------------------------------------------------------------------
# Delay cells for hold repair only
# -----------------------------------------------------------------------------
# From the clock tree on, the flow frees the HB delay cells so that hold
# repair can use them (mk/flow.mk). repair_design and setup repair then took
# them as buffers as well: in run engine_route_G the route ECO's
# repair_design placed 46 HB1xp67 cells as long-wire and load-slew
# repeaters, and the global route stage's repair 4 more. The worst setup
# path after the ECO's last round ran through one that drove 18.5 fF at a
# 425.8 ps slew and took 208.8 ps, and the partition of run bank_route_I
# holds 5 such cells. Once eco_hold_only_delay_cells has run, repair_design,
# setup repair and power recovery run with the delay cells barred, and hold
# repair runs with them free. A repair_timing call without -setup or -hold
# runs as a setup repair and then a hold repair, as the tool's own does.

proc ::eco_delay_cells {} {
  set cells [get_lib_cells -quiet */HB*_ASAP7_75t_*]
  if {[llength $cells] == 0} {
    utl::error FLW 994 "No HB delay cell in the loaded libraries."
  }
  return $cells
}

# Runs a command with the delay cells barred, and frees them again after it,
# also when it fails
proc ::eco_without_delay_cells {command args} {
  set cells [::eco_delay_cells]
  set_dont_use $cells
  set code [catch {$command {*}$args} result options]
  unset_dont_use $cells
  return -options $options $result
}

proc ::eco_hold_only_delay_cells {} {
  if {[llength [info commands ::eco_flow_repair_design]]} {
    return
  }
  # The wrappers free the delay cells after each repair, so they serve only
  # where the stage's own list leaves the cells free
  if {![info exists ::env(DONT_USE_CELLS)]} {
    utl::error FLW 995 "DONT_USE_CELLS is not set."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern HB1xp67_ASAP7_75t_R]} {
      utl::error FLW 995 "The stage bars the delay cells already ($pattern); the wrappers would free them."
    }
  }
  rename ::repair_design ::eco_flow_repair_design
  rename ::repair_timing ::eco_flow_repair_timing
  proc ::repair_design {args} {
    ::eco_without_delay_cells ::eco_flow_repair_design {*}$args
  }
  proc ::repair_timing {args} {
    set setup [expr {"-setup" in $args}]
    set hold  [expr {"-hold" in $args}]
    if {"-recover_power" in $args || ($setup && !$hold)} {
      return [::eco_without_delay_cells ::eco_flow_repair_timing {*}$args]
    }
    if {$hold && !$setup} {
      return [::eco_flow_repair_timing {*}$args]
    }
    set rest [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $args -setup] -hold]
    ::eco_without_delay_cells ::eco_flow_repair_timing -setup {*}$rest
    ::eco_flow_repair_timing -hold {*}$rest
  }
  utl::info FLW 996 "Delay cells kept for hold repair: [llength [::eco_delay_cells]] HB cells barred in repair_design and setup repair."
}
