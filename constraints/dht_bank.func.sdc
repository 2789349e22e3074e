# =============================================================================
# dht_bank.func.sdc : bank partition, functional mode (ps, fF)
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift is off in functional mode. The implementation flow sets
# scan_en_free and leaves the pin unconstrained, so that repair sees the
# shift paths as well.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Electrical environment
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The abstract's timing views are written without a driver on the clock,
# because the top's tree drives the clock pin and the cell would otherwise
# be counted into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram_256x128 has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# Partition budgets, from the mean clock arrival
# -----------------------------------------------------------------------------
# An input changes no earlier than 30 ps after the mean arrival here. Every
# input comes from a register at the top or in another partition, clocked
# at its own level's mean arrival, with the top's wire in between. On the
# earlier budget of -60 ps (tap spread and 5% OCV, no clock-to-output and
# no wire), the partition put about 140 ps of hold delay at FF behind each
# pool response input, 400 ps at SS, and the first detailed route of top
# run engine_route_H missed setup on those inputs by up to 79.4 ps. At its
# fast corner the same route delivered the pool response input with the
# shortest path (one inverter behind a pool read register) 45 ps after the
# mean, and each of eight input classes kept at least 159 ps of hold slack
# at the partition pins. The top's sign-off holds every input to the fast
# view's hold constraints, and the top's hold repair adds delay on its own
# side wherever a path is shorter.
set outside [at_mean_arrival clk]
set inputs  [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]

set_input_delay  {*}$outside -max  700 $inputs
set_input_delay  {*}$outside -min   30 $inputs
set_output_delay {*}$outside -max  800 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]

# Sign-off holds scan_en by case analysis in both modes, so its paths are
# never judged there. The flow times it as a static enable with the whole
# cycle, so that its tree to every scan flop is built without becoming the
# critical path.
if {[info exists ::scan_en_free]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
