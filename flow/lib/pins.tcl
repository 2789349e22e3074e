# =============================================================================
# pins.tcl : block pin placement by port name
# =============================================================================

# Signal ports whose names match the patterns, pattern by pattern, in bus order
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend names $name
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  if {![llength $found]} {
    error "ports_matching: no port matches $patterns"
  }
  return $found
}

# Track centres of a routing layer across the die, in microns
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  return [lmap value $coordinates {expr {$value / $scale}}]
}

# Place a row of pins on one layer along one die edge. The row starts at the
# first track at or beyond start, walks in direction (+1 or -1) and leaves
# pitch tracks between pins. Returns the coordinate just past the last pin.
proc place_pin_row {patterns edge layer_name start direction pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set width  [expr {[$die xMax] / $scale}]
  set height [expr {[$die yMax] / $scale}]

  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pin_width [expr {[$layer getWidth] / $scale}]
  set pin_length [expr {max(2 * $pin_width, [$layer getArea] / $pin_width)}]
  set pin_length [expr {ceil($pin_length / 0.024) * 0.024}]

  set tracks [layer_tracks $layer_name]
  if {$direction < 0} {
    set tracks [lreverse $tracks]
  }
  set index 0
  while {$index < [llength $tracks] && ($direction * ([lindex $tracks $index] - $start)) < -1e-6} {
    incr index
  }

  foreach name [ports_matching $patterns] {
    if {$index >= [llength $tracks]} {
      error "place_pin_row: $name runs off the $edge edge"
    }
    set along [lindex $tracks $index]
    switch $edge {
      south {set location [list $along [expr {$pin_length / 2}]]}
      north {set location [list $along [expr {$height - $pin_length / 2}]]}
      west  {set location [list [expr {$pin_length / 2}] $along]}
      east  {set location [list [expr {$width - $pin_length / 2}] $along]}
    }
    if {$edge in {south north}} {
      set size [list $pin_width $pin_length]
    } else {
      set size [list $pin_length $pin_width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index $pitch
  }
  return [lindex $tracks [expr {min($index, [llength $tracks] - 1)}]]
}
