# =============================================================================
# eco_split.tcl : a buffer halfway along each long net over the slew limit
# =============================================================================
# The top's ECO_PRE_LEGALIZE_TCL: flow/eco/route_eco.tcl sources it in each
# ECO round after the round's repair, before the new cells are legalized.
#
# In run engine_route_I the route ECO ended with 6 pins over the 320 ps
# slew limit at SS, all on pool response nets into the partitions, e.g.
# place10273/A at 570.4 ps at the far end of a 67 um net (45.3 fF of wire)
# from a BUFx3. The round's repair_design found 34 slew violations on the
# extracted wires and inserted 1 buffer: its own wire estimate did not see
# them (runs/engine_route.rst section 20). Here each load pin that the
# timer puts over its slew limit, at the far end of a net more than
# ECO_SPLIT_MIN_UM from its driver, gets a buffer of its own halfway
# between the two, so that each half of the wire carries a quarter of the
# whole RC. The legalizer places it, and the round routes its nets again,
# as for any cell that repair adds.

proc ::eco_split_violators {} {
  # Pins over their limit at any corner, as the timer reports them
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  # The report is read as text, so a count that does not match stops here
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    utl::error FLW 958 "ECO split: $count slew violators, but [llength $pins] read from the report."
  }
  return $pins
}

proc ::eco_split_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::eco_split_long_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach var {ECO_SPLIT_BUFFER ECO_SPLIT_MIN_UM} {
    if {![info exists ::env($var)]} {
      utl::error FLW 953 "ECO split: $var is not set."
    }
  }
  set master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 953 "ECO split: buffer $::env(ECO_SPLIT_BUFFER) not found."
  }
  set min_distance [expr {$::env(ECO_SPLIT_MIN_UM) * $dbu}]
  if {![info exists ::eco_split_count]} {
    set ::eco_split_count 0
  }
  set split 0
  set kept 0
  foreach name [::eco_split_violators] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # A port or a name the database spells otherwise is left to sign-off
      utl::warn FLW 954 "ECO split: pin $name not found in the database; left as it is."
      incr kept
      continue
    }
    if {![$iterm isInputSignal]} {
      incr kept
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} {
      utl::info FLW 955 "ECO split: $name on [$net getName] has no cell driver or is held; left as it is."
      incr kept
      continue
    }
    lassign [::eco_split_center $driver] dx dy
    lassign [::eco_split_center $iterm] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance < $min_distance} {
      utl::info FLW 955 [format "ECO split: %s is %.1f um from its driver; left as it is." \
        $name [expr {double($distance) / $dbu}]]
      incr kept
      continue
    }
    set buffer_name eco_split$::eco_split_count
    incr ::eco_split_count
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 956 [format "ECO split: %s, %.1f um from %s, now driven by %s." \
      $name [expr {double($distance) / $dbu}] [[$driver getInst] getName] $buffer_name]
    incr split
  }
  if {$split} {
    global_connect
  }
  utl::info FLW 957 "ECO split: $split long nets over the slew limit split, $kept violators left as they were."
}

::eco_split_long_nets
