# =============================================================================
# power.tcl : dht_engine power grid, M1 to the M8/M9 mesh
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------
# Rails and M5 straps serve the cells in the cross. M6 crosses the partitions
# and picks up their M5 supply pins. M7 joins M6 to the M8/M9 mesh, which is
# fed from the bump array and carries no signals. At a mesh pitch of 43.2 um
# the horizontal arm had its only M8 pair at its south edge; a drop analysis
# of run engine_route_C with the partitions' own power put the VSS drop at
# 5.24%, and 3.30% with the mesh at 21.6 um (sign-off of run engine_route_D
# read 3.296%).
#
# The partitions' narrow M5 supply pins carry their current to the nearest
# top M6 strap, and that path dominated the drop. The grid below is uniform,
# so that its gain does not depend on where along a pin the analysis puts
# the partition's current: M6 at 5.4 um puts a strap within 2.7 um of any
# point of a pin, and M7 and M8 at 7.2 um and M9 at 5.4 um take the current
# up. Rebuilt on engine_route_D's routed layout with sign-off's own drop
# scripts and the partitions at 25.44 mW each, it read 1.04% VSS
# (runs/engine_route.rst section 12). M6 and M7 carried 13.0% and 4.6% of
# their signal tracks at that run's global route.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 7.2  -offset 3.6
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.8   -pitch 7.2  -offset 3.6
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.8   -pitch 5.4  -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches above M6 keep the via arrays inside the kit's V6 and V8 spacing
# rules, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
define_pdn_grid -macro -name bank -cells dht_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M5 M6}

# -----------------------------------------------------------------------------
# Pool SRAMs
# -----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, so M5 straps cross them.
define_pdn_grid -macro -name pool_sram -cells fakeram7_256x256 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid pool_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid pool_sram -layers {M4 M5}
add_pdn_connect -grid pool_sram -layers {M5 M6}
