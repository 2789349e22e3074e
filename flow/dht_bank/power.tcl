# =============================================================================
# power.tcl : bank power grid
# =============================================================================

# -----------------------------------------------------------------------------
# Clock rows
# -----------------------------------------------------------------------------
# The SRAM clock pins sit at the north end of each channel, about 80 um from
# the band. Two rows across the top of each channel hold the buffer that
# drives the pair's clock pins, so the long wire ahead of it carries only
# the buffer's input and not the 50 fF of the two pins. They are made here,
# after the rows were cut around the SRAMs, so that they get rails.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap item [lsort -integer -index 0 $srams] {lindex $item 1}]

set template [lindex [$block getRows] 0]
set site     [$template getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set margin      [expr {round(1.2 * [$block getDbUnitsPerMicron])}]
set top_row     [expr {([$core yMax] - [$core yMin]) / $row_height - 1}]

# The tap cell step has run by now, so each clock row gets its own tap at
# its west end. Without it the buffer and fill stood on an untapped well
# (sign-off of run bank_route_G5).
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
foreach {left right} $srams {
  set west [expr {[[$left getBBox] xMax] + $margin}]
  set east [expr {[[$right getBBox] xMin] - $margin}]
  set west [expr {[$core xMin] + (($west - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($east - $west) / $site_width}]
  foreach index [list [expr {$top_row - 1}] $top_row] {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    set y [expr {[$core yMin] + $index * $row_height}]
    set name "clock_row_[$left getName]_$index"
    odb::dbRow_create $block $name $site $west $y $orient HORIZONTAL $sites $site_width
    set tap [odb::dbInst_create $block $tap_master "${name}_tap"]
    $tap setOrient $orient
    $tap setLocation $west $y
    $tap setPlacementStatus LOCKED
  }
}

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M1 rails with M2 on top of them, and M5 straps that are also the
# partition's supply pins. The top reaches the straps from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The M5 straps run on over the SRAMs and land on their M4 supply bars.
# The rows stop 1.0 um short of an SRAM (MACRO_ROWS_HALO_Y), so the top
# rail of the band lies on the edge of a 1.0 um halo, and with that halo
# pdngen gave it no via to M5 under the SRAMs: sign-off of run bank_route_G5
# read its worst VSS drop there (0.553%, 33 of the 51 terminals over 3 mV,
# all at y 51.84 um). A halo of 0.5 um gives that rail its vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}
