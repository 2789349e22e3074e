# =============================================================================
# htree.tcl : H-tree buffers, partition taps and the top branch
# =============================================================================
# The flow sources this file from inside a procedure, so the procedures below
# take everything they need as arguments.

source [file join $::env(PROJECT_ROOT) flow dht_engine htree_figures.tcl]

# Remove the keep-out that floorplan.tcl reserved at a buffer site. The site
# is found by query, and a missing one stops the flow, because it means that
# the floorplan and this script no longer agree.
proc htree_take_keepout {block x y} {
  set tolerance [htree_dbu $block 0.05]
  foreach blockage [$block getBlockages] {
    lassign [htree_center [$blockage getBBox]] center_x center_y
    if {abs($center_x - $x) <= $tolerance && abs($center_y - $y) <= $tolerance} {
      odb::dbBlockage_destroy $blockage
      return
    }
  }
  utl::error FLW 930 [format "no clock keep-out at (%.3f, %.3f) um" [htree_um $block $x] [htree_um $block $y]]
}

# The row that holds a point, as {row origin_x origin_y height}
proc htree_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return [list $row [$box xMin] [$box yMin] [$box dy]]
    }
  }
  utl::error FLW 931 [format "no row at (%.3f, %.3f) um" [htree_um $block $x] [htree_um $block $y]]
}

# Place a buffer centered on x in the row whose lower edge is row_y, on the
# site grid, and fix it
proc htree_buffer {block master_name name x row_y} {
  set master [[ord::get_db] findMaster $master_name]
  lassign [htree_row_at $block $x $row_y] row row_x row_y
  set site [[$row getSite] getWidth]
  set origin_x [expr {$row_x + round(($x - [$master getWidth] / 2.0 - $row_x) / double($site)) * $site}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $origin_x $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc htree_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType CLOCK
  return $net
}

proc htree_connect {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Clock wire model: M5 and above, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Points
# -----------------------------------------------------------------------------
# The same points as the keep-outs of floorplan.tcl: a root under the clock
# port, the center of the cross, one branch over each partition column and a
# tap 3 um inside the horizontal arm from each partition's clock pin.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dht_bank"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
  utl::error FLW 932 "expected four dht_bank instances, found [llength $banks]"
}
set bank_h [[[lindex $banks 0] getMaster] getHeight]

set pins {}
foreach inst $banks {
  dict set pins [$inst getName] [htree_center [[$inst findITerm clk] getBBox]]
}
set pin_xs   [lmap pin [dict values $pins] {lindex $pin 0}]
set west_x   [tcl::mathfunc::min {*}$pin_xs]
set east_x   [tcl::mathfunc::max {*}$pin_xs]
set center_x [expr {($west_x + $east_x) / 2}]
set center_y [expr {([$core yMin] + $bank_h + [$core yMax] - $bank_h) / 2}]
set root_y   [expr {[$core yMax] - [htree_dbu $block 2.0]}]
set tap_in   [htree_dbu $block 3.0]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
htree_take_keepout $block $center_x $root_y
htree_take_keepout $block $center_x $center_y
foreach branch_x [list $west_x $east_x] {
  htree_take_keepout $block $branch_x $center_y
}
dict for {name pin} $pins {
  lassign $pin pin_x pin_y
  set inward [expr {$pin_y > $center_y ? -1 : 1}]
  htree_take_keepout $block $pin_x [expr {$pin_y + $inward * $tap_in}]
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------
# The branch and the center share the row through the middle of the arm. The
# taps sit the same number of rows above and below it, so that both halves
# of each arm have the same length.
lassign [htree_row_at $block $center_x $center_y] row row_x middle_row row_h
set north_pin_y [tcl::mathfunc::max {*}[lmap pin [dict values $pins] {lindex $pin 1}]]
set tap_rows [expr {round(double($north_pin_y - $tap_in - $middle_row - $row_h / 2) / $row_h)}]
lassign [htree_row_at $block $center_x $root_y] row row_x root_row

# -----------------------------------------------------------------------------
# Partition and SRAM clock pins
# -----------------------------------------------------------------------------
# Every macro clock pin leaves the port net. The partitions go to their taps
# below. The SRAMs are joined to a leaf of the top's own tree after it is
# built, so the tree builder makes no macro tree of its own for them.
set clock_net [[$block findBTerm clk] getNet]
detach_macro_clock_pins clk
set sram_pins {}
foreach iterm $::detached_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] ne "dht_bank"} {
    lappend sram_pins $iterm
  }
}
set ::detached_clock_pins $sram_pins

# -----------------------------------------------------------------------------
# Trunk and H
# -----------------------------------------------------------------------------
# Every clock cell of the top is LVT, as in the partition's own tree, so that
# both levels move together from corner to corner.
set trunk_net [htree_net $block clk_trunk]
set bar_net   [htree_net $block clk_bar]
set top_net   [htree_net $block clk_top]

# The top's own registers and clock gates move to the top branch
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $top_net
}

set root [htree_buffer $block BUFx24_ASAP7_75t_L htree_root $center_x $root_row]
htree_connect $root $clock_net $trunk_net

set center [htree_buffer $block BUFx24_ASAP7_75t_L htree_center $center_x $middle_row]
htree_connect $center $trunk_net $bar_net

# The top branch starts beside the center driver, four rows below it, inside
# the same keep-out.
set top [htree_buffer $block BUFx12f_ASAP7_75t_L htree_top $center_x [expr {$middle_row - 4 * $row_h}]]
htree_connect $top $trunk_net $top_net

set arm_nets {}
foreach side {west east} branch_x [list $west_x $east_x] {
  set arm_net [htree_net $block clk_arm_$side]
  set branch [htree_buffer $block BUFx16f_ASAP7_75t_L htree_branch_$side $branch_x $middle_row]
  htree_connect $branch $bar_net $arm_net
  dict set arm_nets $side $arm_net
}

set tap_nets {}
foreach inst $banks {
  lassign [dict get $pins [$inst getName]] pin_x pin_y
  set side [expr {$pin_x < $center_x ? "west" : "east"}]
  set rows [expr {$pin_y > $center_y ? $tap_rows : -$tap_rows}]
  regexp {(\d+)$} [$inst getName] -> number
  set tap_net [htree_net $block clk_tap$number]
  set tap [htree_buffer $block BUFx12f_ASAP7_75t_L htree_tap$number $pin_x [expr {$middle_row + $rows * $row_h}]]
  htree_connect $tap [dict get $arm_nets $side] $tap_net
  [$inst findITerm clk] connect $tap_net
  lappend tap_nets $tap_net
}

# Repair must leave the trunk, the H and the taps as built. The top branch
# driver stays free, because the balance in clock.tcl inserts ahead of it.
global_connect
foreach net [list $clock_net $trunk_net $bar_net {*}[dict values $arm_nets]] {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]] && [$inst getName] ne "htree_top"} {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 933 [format "H-tree: center (%.3f, %.3f) um, branches at x %.3f and %.3f um, taps %d rows from the center row" \
  [htree_um $block $center_x] [htree_um $block [expr {$middle_row + $row_h / 2}]] \
  [htree_um $block $west_x] [htree_um $block $east_x] $tap_rows]

# -----------------------------------------------------------------------------
# Routing rule
# -----------------------------------------------------------------------------
# Three times the minimum width and twice the spacing on the trunk and the
# H. The router keeps these nets on M6 and M7, because they have no register
# pin (MIN_CLK_ROUTING_LAYER). The deck bars a width that is an even multiple
# of the minimum (M6.W.3, M7.W.3): with twice the width, sign-off of run
# engine_route_C found 6 such errors on the H. Three times has not been run.
create_ndr -name htree -width {M6:M7 0.096} -spacing {M6:M7 0.064}
foreach net [list $clock_net $trunk_net $bar_net {*}[dict values $arm_nets]] {
  assign_ndr -ndr htree -net [$net getName]
}

# -----------------------------------------------------------------------------
# Tree nets
# -----------------------------------------------------------------------------
# The tree builder works only on the nets listed: the four taps, the top
# branch and each clock gate's output below it. The trunk and the H are not
# listed, so they are not buffered again. A tap net has one sink, which the
# tree builder leaves as it is. The flow reads CTS_ARGS after this hook, so
# the list goes there.
#
# The tree builder gives each listed net's root a rule of its own with twice
# the spacing (CTS_NDR_0 to CTS_NDR_39 in run engine_route_G, on 80 short
# nets from a clock gate to its first buffer). The global router of that
# run could not clear its overflow round the pool SRAMs' pin sides with
# them: four times it ran 30 extra rounds and then dropped the rule of one
# such net (GRT-0273), 140 extra rounds and 1 h 56 min in all, against
# 40 min for run engine_route_F. The trunk and the H keep their own rule
# (above); the tree builder adds none (-apply_ndr none).
set tree_nets [lmap net $tap_nets {$net getName}]
set pending [list $top_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]] || ![$iterm isInputSignal]} continue
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend pending $gated
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -clk_nets [join $tree_nets " "]]
utl::info FLW 934 "Tree nets: [llength $tree_nets] ([llength $tap_nets] taps, the top branch and its clock gates)."
