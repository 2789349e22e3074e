# =============================================================================
# detail_place.tcl : claim region and pin strip off, cells off the SRAM row
# =============================================================================

# The claim region has placed its cells by now. Left in place, it would keep
# every repair buffer out of the band below the second channel, and the
# legalizer would take them to the east column behind the SRAMs.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The pin strip's partial blockage (global_place_pre.tcl) has spread the
# cells. The legalizer would read it as a full blockage, so it goes here.
# No other blockage exists before the clock tree stage.
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::info FLW 972 "Removed $removed placement blockages before legalization."

move_cells_below_macros
