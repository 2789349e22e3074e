# =============================================================================
# floorplan.tcl : bank macros, pins and scan flops
# =============================================================================

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_left  [expr {[$core xMin] / $scale}]
set core_top   [expr {[$core yMax] / $scale}]
set die_width  [expr {[[$block getDieArea] xMax] / $scale}]

# Macros sit on the M4 and M5 pitch, so their left-edge M4 pins are on track
set grid 0.048

# -----------------------------------------------------------------------------
# SRAMs: two facing pairs along the north edge
# -----------------------------------------------------------------------------
# The two SRAMs of a sub-bank share their address nets, so they are paired
# by the net on addr_in[0].
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set address [[$inst findITerm {addr_in[0]}] getNet]
  dict lappend pairs [$address getName] [$inst getName]
}
set pairs [lsort -index 0 [lmap {net names} $pairs {lsort $names}]]
if {[llength $pairs] != 2 || [llength [lindex $pairs 0]] != 2 || [llength [lindex $pairs 1]] != 2} {
  error "floorplan: expected two pairs of fakeram_256x128, found $pairs"
}

set master [[ord::get_db] findMaster fakeram_256x128]
set sram_width  [expr {[$master getWidth] / $scale}]
set sram_height [expr {[$master getHeight] / $scale}]

# Channel between a facing pair. The sub-bank registers sit in it, and the
# 512 data wires of the sub-bank run south through it on M3 and over the
# SRAMs on M5 (about 700 tracks in 14.4 um).
set channel 14.4

set x [expr {ceil($core_left / $grid) * $grid}]
set y [expr {floor(($core_top - $sram_height) / $grid) * $grid}]
foreach pair $pairs {
  lassign $pair left right
  place_macro -macro_name $left -location [list $x $y] -orientation MY
  set x [expr {ceil(($x + $sram_width + $channel) / $grid) * $grid}]
  place_macro -macro_name $right -location [list $x $y] -orientation R0
  set x [expr {ceil(($x + $sram_width) / $grid) * $grid}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros_legal

# -----------------------------------------------------------------------------
# Pins: south edge on M5, from the inner corner westward
# -----------------------------------------------------------------------------
set x [expr {$die_width - 1.0}]
set x [place_pin_row {ring_in_valid ring_in_data* ring_in_credit} south M5 $x -1 4]
set x [place_pin_row {req0_valid req0_data* req1_valid req1_data* req_credit} south M5 [expr {$x - 2.0}] -1 4]

set x [place_pin_row {clk} south M5 [expr {$die_width / 2}] -1 1]

set x [place_pin_row {rsp_valid rsp_data* rsp_credit} south M5 [expr {$x - 2.0}] -1 4]
set x [place_pin_row {rst_n bank_id* cfg_* scan_en scan_in* scan_out*} south M5 [expr {$x - 2.0}] -1 4]

# -----------------------------------------------------------------------------
# Pins: east edge on M4, from the inner corner northward
# -----------------------------------------------------------------------------
set y [place_pin_row {ring_out_valid ring_out_data* ring_out_credit} east M4 1.0 1 4]

# Pool pins take every other M4 track, because about 800 of them must fit
# on the east edge beside the ring pins
set y [place_pin_row {pool_req_* pool_rsp_*} east M4 [expr {$y + 2.0}] 1 2]

check_pins_placed

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap_flops scan_en
