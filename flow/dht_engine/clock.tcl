# =============================================================================
# clock.tcl : SRAM clocks, clock balance and repair
# =============================================================================

source [file join $::env(PROJECT_ROOT) flow dht_engine htree_figures.tcl]

# Leaf nets of the top branch that are not behind a clock gate, as
# {x y net} of their driver
proc top_branch_leaves {block} {
  set leaves {}
  set pending [list [$block findNet clk_top]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend leaves [list $x $y $net]
    }
  }
  return $leaves
}

# Put a delay buffer ahead of one clock pin and return the buffer's input.
# The buffer starts on the pin's own instance and is legalized later.
proc insert_clock_delay {block master pin name} {
  set net [$pin getNet]
  set held [$net isDoNotTouch]
  set inst_held [[$pin getInst] isDoNotTouch]
  $net setDoNotTouch 0
  [$pin getInst] setDoNotTouch 0
  set delayed [odb::dbNet_create $block ${name}_clk]
  $delayed setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[[$pin getInst] getLocation]
  $buffer setPlacementStatus PLACED
  $pin disconnect
  $pin connect $delayed
  [$buffer findITerm Y] connect $delayed
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $held
  [$pin getInst] setDoNotTouch $inst_held
  return [$buffer findITerm A]
}

# Takes back a delay buffer of insert_clock_delay, given its input pin
proc remove_clock_delay {block pin} {
  set buffer [$pin getInst]
  set net [$pin getNet]
  set delayed [[$buffer findITerm Y] getNet]
  set sinks {}
  foreach iterm [$delayed getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend sinks $iterm
    }
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $sinks {
    set inst_held [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setDoNotTouch $inst_held
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
  $net setDoNotTouch $held
}

# The clock gate (or "free") that each register's clock passes last
proc clock_group {block pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {[$net getName] eq "clk_top"} {
      return free
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
  utl::error FLW 946 "no clock gate or top branch above [sta::get_full_name $pin]"
}

# Mean slow arrival of each group's registers
proc group_means {groups} {
  sta::worst_slack_cmd max
  set means {}
  dict for {group pins} $groups {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [clock_arrival $pin slow]}]
    }
    dict set means $group [expr {$total / [llength $pins]}]
  }
  return $means
}

# What a clock pin leads to: clock gates ("gate"), free registers and
# macros ("free"), or both
proc branch_reaches {iterm} {
  set reaches {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set load [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set master [[$load getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {[$master isSequential] || [$master isBlock]} {
      set kind free
    } else {
      set output [[$load getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend pending $next
          }
        }
      }
      continue
    }
    if {$kind ni $reaches} {
      lappend reaches $kind
    }
  }
  return $reaches
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each pool SRAM joins the nearest free-running leaf of the top branch. A
# leaf behind a clock gate would stop the SRAM clock with an unrelated enable.
set leaves [top_branch_leaves $block]
if {![llength $leaves]} {
  utl::error FLW 940 "no leaf of the top branch found"
}
foreach iterm $::detached_clock_pins {
  lassign [htree_center [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 941 [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [htree_um $block $best_distance]]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# -----------------------------------------------------------------------------
# Clock gate balance
# -----------------------------------------------------------------------------
# The tree builder balances each listed net on its own, so registers behind
# a clock gate arrive later than the free ones, by the gate and its own
# levels. Delay buffers go ahead of each early group (the clock gate's CLK
# pin, or the free registers' root) until every group's mean lies within
# half a buffer of the latest one.
set groups {}
foreach pin [htree_register_pins] {
  dict lappend groups [clock_group $block $pin] $pin
}
set heads {}
foreach group [dict keys $groups] {
  if {$group ne "free"} {
    dict set heads $group [list [[$block findInst $group] findITerm CLK]]
  }
}
foreach iterm [[$block findNet clk_top] getITerms] {
  if {![$iterm isInputSignal]} continue
  set reaches [branch_reaches $iterm]
  if {[llength $reaches] > 1} {
    utl::error FLW 947 "[[$iterm getInst] getName] drives both clock gates and free registers"
  }
  if {$reaches eq "free"} {
    dict lappend heads free $iterm
  }
}

set means [group_means $groups]
set latest [tcl::mathfunc::max {*}[dict values $means]]
utl::info FLW 948 [format "Clock gate groups: %d, mean arrivals %.1f to %.1f ps before balancing." \
  [dict size $groups] [tcl::mathfunc::min {*}[dict values $means]] $latest]

# The target stays at the latest group as found. A moving target would chase
# every group that a buffer takes past it.
set steps [dict map {group mean} $means {expr {20.0}}]
set count 0
for {set round 0} {$round < 16} {incr round} {
  set early [dict filter $means script {group mean} {expr {$latest - $mean > [dict get $steps $group] / 2}}]
  if {![dict size $early]} break
  dict for {group mean} $early {
    set pins {}
    foreach pin [dict get $heads $group] {
      lappend pins [insert_clock_delay $block $delay_master $pin htree_gate_delay$count]
      incr count
    }
    dict set heads $group $pins
  }
  estimate_parasitics -placement
  set last $means
  set means [group_means $groups]
  dict for {group mean} $early {
    dict set steps $group [expr {max(1.0, [dict get $means $group] - [dict get $last $group])}]
  }
}
utl::info FLW 949 [format "Clock gate groups balanced with %d delay buffers, mean arrivals %.1f to %.1f ps." \
  $count [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

# -----------------------------------------------------------------------------
# Registers on trunk nets, and early leaves
# -----------------------------------------------------------------------------
# The tree builder hangs a few registers straight on a net that also drives
# further clock buffers. In run engine_route_D, u_passthru/stage1[4] sat at
# the end of such a wire with 99.1 ps of clock slew at TT against 60 ps.
# Each such net's registers get one buffer of their own at their centre.
# A macro's clock pin is a sink like a register's and makes no net a trunk:
# in run engine_route_E the pool SRAMs counted as buffers, and two leaves
# that feed an SRAM and 8 and 5 registers were split as if they were trunks.
proc clock_net_registers {net} {
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      # The tree builder's dummy loads (clkload*) drive nothing
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        incr buffers
      }
    }
  }
  return [list $registers $buffers]
}

set trunk_nets [dict create]
foreach pin [htree_register_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set trunk_nets [$net getName] $net
}
set split 0
dict for {name net} $trunk_nets {
  lassign [clock_net_registers $net] registers buffers
  if {$buffers == 0 || ![llength $registers]} continue
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  set buffer [odb::dbInst_create $block $delay_master htree_trunk_split$split]
  set new_net [odb::dbNet_create $block htree_trunk_split${split}_clk]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 950 "[llength $registers] registers on trunk net $name moved behind [$buffer getName]."
  incr split
}
utl::info FLW 951 "Registers taken off $split trunk nets."
estimate_parasitics -placement

# Within the top, the registers of a few leaves arrived well ahead of the
# rest: in run engine_route_D the pass-through stage 1 registers sat at
# 401.9 ps against a partition register at 538.9 ps, and the skew across
# both levels read 137.0 ps against 100. A leaf whose registers' mean lies
# more than 20 ps below the top registers' mean as found gets delay buffers
# ahead of its driver until it is within half a buffer of that line. The
# top registers' latest leaves lay 29 ps above their mean at this step in
# run engine_route_D, so the window holds the top's own spread near 50 ps.
set leaf_window 20.0
proc top_leaf_means {} {
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach pin [htree_register_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [clock_arrival $pin slow]
  }
  set means [dict create]
  set total 0.0
  set count 0
  dict for {name times} $leaves {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set total [expr {$total + [tcl::mathop::+ {*}$times]}]
    incr count [llength $times]
  }
  return [list $means [expr {$total / $count}]]
}

lassign [top_leaf_means] leaf_means top_mean
set floor [expr {$top_mean - $leaf_window}]
set leaf_count 0
set leaf_steps [dict create]
set leaf_heads [dict create]
for {set round 0} {$round < 6} {incr round} {
  set early [dict filter $leaf_means script {name mean} {
    expr {$floor - $mean > ([dict exists $leaf_steps $name] ? [dict get $leaf_steps $name] : 20.0) / 2}
  }]
  if {![dict size $early]} break
  dict for {name mean} $early {
    if {[dict exists $leaf_heads $name]} {
      set head [dict get $leaf_heads $name]
    } else {
      set net [$block findNet $name]
      set head [[[$net getFirstOutput] getInst] findITerm A]
      if {$head eq "NULL"} {
        set head [[[$net getFirstOutput] getInst] findITerm CLK]
      }
    }
    dict set leaf_heads $name [insert_clock_delay $block $delay_master $head htree_leaf_delay$leaf_count]
    incr leaf_count
  }
  estimate_parasitics -placement
  set last $leaf_means
  lassign [top_leaf_means] leaf_means top_mean
  dict for {name mean} $early {
    dict set leaf_steps $name [expr {max(1.0, [dict get $leaf_means $name] - [dict get $last $name])}]
  }
}
set leaf_low [tcl::mathfunc::min {*}[dict values $leaf_means]]
utl::info FLW 952 [format "Early leaves delayed with %d buffers; leaf means from %.1f ps, top mean %.1f ps." \
  $leaf_count $leaf_low $top_mean]

# -----------------------------------------------------------------------------
# Level balance
# -----------------------------------------------------------------------------
# The top's registers must meet the partitions' registers at the slow
# corner. Where the top is early, a chain of buffers goes ahead of the top
# branch driver. Where it is late, an equal chain goes ahead of each of the
# four taps, which keeps the taps together. Either stops when the top's
# mean arrival lies within half a buffer of the partitions' mean less
# level_lead.
#
# The top leads by level_lead rather than meeting the partitions' mean. In
# run engine_route_I the balance ended with the top 10.3 ps behind by the
# placement estimate; on the extracted route the top's registers arrived
# at 489 to 559 ps at SS against 445.6 ps for the partitions' earliest
# register, and the skew across both levels read 120.7 ps (limit 100).
# The tightest paths between the levels all gain when the top's clock comes
# earlier: top to partition setup +3.7 ps, partition to top hold 13.1 ps,
# port input hold 3.4 ps. Their counterparts had 76 ps or more to spare:
# top to partition hold 110.9 ps, partition to top setup 386.4 ps, port
# input setup 129.7 ps, port output hold 144.7 ps (make own-checks on run I,
# runs/own_checks.rst section 12).
set ::level_lead 25.0
proc level_gap {figures} {
  expr {[dict get $figures bank_mean] - [dict get $figures top_mean] - $::level_lead}
}
set figures [htree_figures slow]
set gap [level_gap $figures]
utl::info FLW 942 [format "Top registers %.1f ps ahead of the partitions before balancing, target %.1f ps." \
  [expr {$gap + $::level_lead}] $::level_lead]
if {$gap > 0} {
  set heads [list [[$block findInst htree_top] findITerm A]]
  set side top
} else {
  set heads [lmap number {0 1 2 3} {[$block findInst htree_tap$number] findITerm A}]
  set side tap
}

# A step that takes the gap past zero ends the chain. If the gap is then
# wider than before, that step is taken back: in run engine_route_D the first
# buffer ahead of the top branch moved it by about 39 ps, from +17 ps, and
# the chain went on away from zero to -718 ps.
set step 20.0
set count 0
while {abs($gap) > $step / 2} {
  if {$count == 30} {
    utl::error FLW 943 [format "levels still %.1f ps apart after %d delay buffers" $gap $count]
  }
  set last_heads $heads
  set heads [lmap head $heads {
    insert_clock_delay $block $delay_master $head htree_${side}_delay${count}_[lsearch $heads $head]
  }]
  incr count
  estimate_parasitics -placement
  set figures [htree_figures slow]
  set last $gap
  set gap [level_gap $figures]
  set step [expr {max(1.0, abs($last - $gap))}]
  if {$gap * $last <= 0} {
    if {abs($gap) > abs($last)} {
      foreach head $heads {
        remove_clock_delay $block $head
      }
      set heads $last_heads
      incr count -1
      estimate_parasitics -placement
      set figures [htree_figures slow]
      set gap [level_gap $figures]
    }
    break
  }
}
global_connect
foreach inst [$block getInsts] {
  if {[string match htree_*delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 945 [format "Levels balanced with %d delay buffers on each %s path, top %.1f ps ahead (target %.1f ps)." \
  $count $side [expr {$gap + $::level_lead}] $::level_lead]

# -----------------------------------------------------------------------------
# Constraints with the built tree
# -----------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again now, once.
# A second read would replace input delays that have a reference pin.
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

foreach corner {slow fast} {
  htree_report $corner
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
