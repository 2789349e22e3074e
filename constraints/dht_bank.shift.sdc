# =============================================================================
# dht_bank.shift.sdc : bank partition, scan shift mode (ps, fF)
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Electrical environment
# -----------------------------------------------------------------------------
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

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
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3500 [all_inputs -no_clocks]
# The functional mode's minimum, for the same reason (dht_bank.func.sdc)
set_input_delay  {*}$outside -min   30 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3500 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
