# =============================================================================
# checks.tcl : flow checks that stop a stage
# =============================================================================

# Every hard macro placed, fixed, inside the core, on grid, and apart
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "check_macros_legal: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_macros_legal: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "check_macros_legal: $name is off the manufacturing grid"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
        error "check_macros_legal: $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Every signal port has a pin on the die edge
proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      error "check_pins_placed: [$bterm getName] has no pin"
    }
  }
}

# Each supply net forms one grid that reaches every macro and its pins
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
}

# No timing endpoint without a constraint
proc check_constrained {} {
  set report [sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock
  }]
  puts $text
  if {[string trim $text] ne ""} {
    error "check_constrained: the SDC leaves endpoints or registers unconstrained"
  }
}
