# =============================================================================
# global_place_pre.tcl : lower cell density beside the east pins
# =============================================================================
# In run bank_route_H, with the east pins on every second M4 track, the
# global placer packed the pool port and ring transmitter cells and the
# pins' buffers at 90 to 104% of the rows' area within 12 um of the east
# pins, y 35 to 80 um, and 167 of the router's 172 violations after round
# 10 lay there, mostly on M2 (runs/bank_final.rst). A partial placement
# blockage over that strip, from the core's south edge to 2 um above the
# highest east pin, holds the placer's density there to
# BANK_PIN_STRIP_DENSITY percent of the sites. The detailed placer reads
# any hard blockage as full, so detail_place.tcl removes this one before
# legalization.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set top 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] >= [[$block getDieArea] xMax]} {
      set top [expr {max($top, [$box yMax])}]
    }
  }
}
if {$top == 0} {
  utl::error FLW 970 "no pin on the east edge"
}

set west  [expr {[$core xMax] - round($::env(BANK_PIN_STRIP_WIDTH) * $scale)}]
set north [expr {min([$core yMax], $top + 2 * $scale)}]
set strip [odb::dbBlockage_create $block $west [$core yMin] [$core xMax] $north]
$strip setMaxDensity $::env(BANK_PIN_STRIP_DENSITY)
utl::info FLW 971 [format "Pin strip blockage (%.3f %.3f %.3f %.3f) um at %s%% density." \
  [expr {double($west) / $scale}] [expr {double([$core yMin]) / $scale}] \
  [expr {double([$core xMax]) / $scale}] [expr {double($north) / $scale}] $::env(BANK_PIN_STRIP_DENSITY)]
