# =============================================================================
# route.tcl : clock lanes and the clock pin before global routing
# =============================================================================

# The stage's repair keeps the delay cells for hold repair (eco_lib.tcl): in
# run engine_route_G its repair_design placed 4 HB1xp67 cells as repeaters.
source [file join [file dirname [file dirname [file normalize [info script]]]] eco eco_lib.tcl]
eco_hold_only_delay_cells

# The M7 trunk, the M6 bar and the M7 arms were held free by routing
# keep-outs since the floorplan. They go now, before the clock nets are
# routed. The trunk keep-out also covers the clock port pin, which the router
# could not reach through it.
set block [ord::get_db_block]
set opened 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
if {$opened == 0} {
  utl::error FLW 950 "no clock lane keep-out found on M6 or M7"
}
utl::info FLW 951 "Opened $opened clock lanes on M6 and M7."

# The platform derates every layer by 25%. With that, overflow stayed on M4
# to M7 at the south pool SRAM's pin edge and around the clock cells, while
# 21% of the resources were in use, so M4 to M7 are derated by 15% only.
set_global_routing_layer_adjustment M4-M7 0.15

# Repair at this stage put a wire repeater over a partition, and the
# legalizer, limited by default to 500 sites and 100 rows, found no row for
# it (DPL-0036, run engine_route_A). The middle of a partition lies 69 um
# (1,278 sites, 256 rows) from the nearest row. The bound below is in um,
# so it allows 1,300 um by 260 um. The largest move in the stage's
# legalizations was 80.5 um in run engine_route_B and 31.2 um in run
# engine_route_C.
if {[llength [info commands ::flow_detailed_placement]] == 0} {
  rename ::detailed_placement ::flow_detailed_placement
  proc ::detailed_placement {args} {
    if {![llength $args]} {
      set args {-max_displacement {1300 260}}
    }
    ::flow_detailed_placement {*}$args
  }
}

# -----------------------------------------------------------------------------
# Pins as wide as their nets' wires
# -----------------------------------------------------------------------------
# The clock port pin on M7 has the layer's width (32 nm). The trunk joins it
# at the double width of its non-default rule, and the joint broke M7's
# rectangles-only rule (3 violations, the only ones left after the detailed
# route of run engine_route_C). A pin whose net has a non-default rule gets
# a second shape of the rule's width on its layer, centred on the pin, so
# that pin and wire join as one rectangle. Until run engine_route_C this was
# done in the final stage; it is done here, ahead of routing, so that the
# router sees the wide pin.
set widened 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set ndr [$net getNonDefaultRule]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rule [$ndr getLayerRule $layer]
      if {$rule eq "NULL"} {
        continue
      }
      set width [$rule getWidth]
      if {[$layer getDirection] eq "VERTICAL"} {
        if {[$box getDX] >= $width} continue
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        odb::dbBox_create $bpin $layer [expr {$center - $width / 2}] [$box yMin] \
          [expr {$center + $width / 2}] [$box yMax]
      } else {
        if {[$box getDY] >= $width} continue
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbBox_create $bpin $layer [$box xMin] [expr {$center - $width / 2}] \
          [$box xMax] [expr {$center + $width / 2}]
      }
      utl::info FLW 980 "Pin [$bterm getName] on [$layer getName] widened to [expr {$width / 1000.0}] um for rule [$ndr getName]."
      incr widened
    }
  }
}
