# =============================================================================
# final_pre.tcl : M8 and M9 resistance for the drop analysis
# =============================================================================

# The platform gives the mesh layers no resistance, which stops the drop
# analysis (PSM-0021). The values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# -----------------------------------------------------------------------------
# Pins as wide as their nets' wires
# -----------------------------------------------------------------------------
# The clock port pin on M7 has the layer's width (32 nm). The trunk joins it
# at the double width of its non-default rule, and the joint broke M7's
# rectangles-only rule (3 violations, the only ones left after the detailed
# route of run engine_route_C). A pin whose net has a non-default rule gets
# a second shape of the rule's width on its layer, centred on the pin, so
# that pin and wire join as one rectangle.
set block [ord::get_db_block]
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
