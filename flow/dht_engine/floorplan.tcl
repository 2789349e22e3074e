# =============================================================================
# floorplan.tcl : partitions, pool SRAMs, pins and clock keep-outs
# =============================================================================
# The flow sources this file from inside a procedure, so the procedures below
# take everything they need as arguments.

proc to_dbu {block microns} {
  return [expr {round($microns * [$block getDbUnitsPerMicron])}]
}

proc to_um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_instance {block inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $block $x] [to_dbu $block $y]
}

# Distance from a coordinate to the next track of a layer, in dbu, searched
# upward for a positive sense and downward for a negative one.
proc track_offset {block layer_name axis coordinate sense} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set offset [expr {($coordinate - $origin) % $step}]
  if {$offset == 0} {
    return 0
  }
  return [expr {$sense > 0 ? $step - $offset : -$offset}]
}

# Shift a placed macro so that its signal pins on M4 sit on M4 tracks and
# those on M5 on M5 tracks. The shift in each axis goes in the sense given,
# which keeps the macro inside the core.
proc align_pins_to_tracks {block inst sense_x sense_y} {
  set shift {x 0 y 0}
  set sense [dict create x $sense_x y $sense_y]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    if {[dict get $shift $axis] ne 0 || [$layer getName] ni {M4 M5}} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    dict set shift $axis [track_offset $block [$layer getName] $axis $center [dict get $sense $axis]]
  }
  set origin [$inst getLocation]
  $inst setLocation [expr {[lindex $origin 0] + [dict get $shift x]}] \
                    [expr {[lindex $origin 1] + [dict get $shift y]}]
}

proc pin_center {block inst pin_name} {
  set box [[$inst findITerm $pin_name] getBBox]
  return [list [to_um $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_um $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_keepout {block x y width height} {
  odb::dbBlockage_create $block \
    [to_dbu $block [expr {$x - $width / 2.0}]] [to_dbu $block [expr {$y - $height / 2.0}]] \
    [to_dbu $block [expr {$x + $width / 2.0}]] [to_dbu $block [expr {$y + $height / 2.0}]]
}

proc add_route_keepout {block layer_name x1 y1 x2 y2} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [to_dbu $block [expr {min($x1, $x2)}]] [to_dbu $block [expr {min($y1, $y2)}]] \
    [to_dbu $block [expr {max($x1, $x2)}]] [to_dbu $block [expr {max($y1, $y2)}]]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x1 [to_um $block [$core xMin]]
set core_y1 [to_um $block [$core yMin]]
set core_x2 [to_um $block [$core xMax]]
set core_y2 [to_um $block [$core yMax]]
set die_x2  [to_um $block [$die xMax]]
set die_y2  [to_um $block [$die yMax]]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# The four copies of dht_bank fill the corners of the core. In its own frame a
# partition faces the cross with its east and south edges, so the mirrored
# copies turn those edges inward.
set banks [instances_of $block dht_bank]
if {[llength $banks] != 4} {
  utl::error FLW 911 "expected four dht_bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [to_um $block [$bank_master getWidth]]
set bank_h [to_um $block [$bank_master getHeight]]

set arm_x1 [expr {$core_x1 + $bank_w}]
set arm_x2 [expr {$core_x2 - $bank_w}]
set arm_y1 [expr {$core_y1 + $bank_h}]
set arm_y2 [expr {$core_y2 - $bank_h}]
set vertical_arm   [expr {$arm_x2 - $arm_x1}]
set horizontal_arm [expr {$arm_y2 - $arm_y1}]
if {$vertical_arm < 50.0 || $horizontal_arm < 30.0} {
  utl::error FLW 912 [format "cross too narrow for the %.3f x %.3f um partition: arms %.3f and %.3f um" \
    $bank_w $bank_h $vertical_arm $horizontal_arm]
}
utl::info FLW 913 [format "partition %.3f x %.3f um, vertical arm %.3f um, horizontal arm %.3f um" \
  $bank_w $bank_h $vertical_arm $horizontal_arm]

set bank_places [dict create \
  0 [list R0   $core_x1 $arm_y2   1 -1] \
  1 [list MY   $arm_x2  $arm_y2  -1 -1] \
  2 [list R180 $arm_x2  $core_y1 -1  1] \
  3 [list MX   $core_x1 $core_y1  1  1]]

foreach inst $banks {
  if {![regexp {u_bank(\d)} [$inst getName] -> number] || ![dict exists $bank_places $number]} {
    utl::error FLW 914 "no quadrant for partition [$inst getName]"
  }
  lassign [dict get $bank_places $number] orient x y sense_x sense_y
  place_instance $block $inst $orient $x $y
  align_pins_to_tracks $block $inst $sense_x $sense_y
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pool SRAMs
# -----------------------------------------------------------------------------
# One SRAM in each half of the vertical arm, centered in it. Their pins face
# west, toward the pool logic strip, and their control pins face the center.
# The strip east of them is kept for the pass-through bus registers.
set bus_strip  10.8
set macro_halo 2.0
set srams [instances_of $block fakeram7_256x256]
if {[llength $srams] != 2} {
  utl::error FLW 915 "expected two fakeram7_256x256 instances, found [llength $srams]"
}
set sram_w [to_um $block [[[lindex $srams 0] getMaster] getWidth]]
set sram_h [to_um $block [[[lindex $srams 0] getMaster] getHeight]]
set sram_x [expr {$arm_x2 - $macro_halo - $bus_strip - $macro_halo - $sram_w}]

set north_y [expr {($arm_y2 + $core_y2 - $sram_h) / 2}]
set south_y [expr {($core_y1 + $arm_y1 - $sram_h) / 2}]
foreach inst $srams orient {MX R0} y [list $north_y $south_y] {
  place_instance $block $inst $orient $sram_x $y
  align_pins_to_tracks $block $inst 1 1
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Clock tree room
# -----------------------------------------------------------------------------
# The H-tree is built later at fixed points: a root under the clock port, a
# center driver, one branch driver per side and one tap driver at each
# partition's clock pin. Hard keep-outs hold those buffer sites free, and
# routing keep-outs hold the trunk (M7) and the H bar (M6) free of straps and
# signal wires until the tree is routed.
set taps {}
foreach inst $banks {
  lappend taps [pin_center $block $inst clk]
}
set west_x   [tcl::mathfunc::min {*}[lmap tap $taps {lindex $tap 0}]]
set east_x   [tcl::mathfunc::max {*}[lmap tap $taps {lindex $tap 0}]]
set center_x [expr {($west_x + $east_x) / 2}]
set center_y [expr {($arm_y1 + $arm_y2) / 2}]
set lane     1.0

add_keepout $block $center_x [expr {$core_y2 - 2.0}] 4.32 2.16
add_keepout $block $center_x $center_y 8.64 4.32
foreach branch_x [list $west_x $east_x] {
  add_keepout $block $branch_x $center_y 4.32 2.16
}
foreach tap $taps {
  lassign $tap tap_x tap_y
  set inward [expr {$tap_y > $center_y ? -1 : 1}]
  add_keepout $block $tap_x [expr {$tap_y + $inward * 3.0}] 4.32 2.16
  add_route_keepout $block M7 [expr {$tap_x - $lane / 2}] $center_y [expr {$tap_x + $lane / 2}] $tap_y
}
add_route_keepout $block M7 [expr {$center_x - $lane / 2}] $center_y [expr {$center_x + $lane / 2}] $die_y2
add_route_keepout $block M6 $west_x [expr {$center_y - $lane / 2}] $east_x [expr {$center_y + $lane / 2}]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Requests and responses on the west edge, level with the horizontal arm
# where ingress and collection sit, requests above the H bar and responses
# below it. The clock port lies over the trunk. Reset and scan lie west of
# it, the bus input east of it over the bus strip, and the bus output
# straight below on the south edge.
place_pin_row {noc_req0_valid noc_req0_ready noc_req0_data* noc_req1_valid noc_req1_ready noc_req1_data*} \
  west M4 [expr {$center_y + $lane}] 1 2
place_pin_row {noc_rsp0_valid noc_rsp0_ready noc_rsp0_data* noc_rsp1_valid noc_rsp1_ready noc_rsp1_data*} \
  west M4 [expr {$center_y - $lane}] -1 2

place_pin_row {clk} north M7 $center_x 1 1
place_pin_row {rst_n scan_en scan_in* scan_out*} north M5 [expr {$center_x - $macro_halo}] -1 2
place_pin_row {hif_tx_in*} north M5 [expr {$center_x + $macro_halo}] 1 2
place_pin_row {hif_tx_out*} south M5 [expr {$center_x + $macro_halo}] 1 2

check_pins_placed
check_macros_legal

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_swap_flops scan_en
