# =============================================================================
# dht_engine.func.sdc : functional mode, 800 MHz
# =============================================================================
# Times in ps, capacitances in fF.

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
# Scan shift is off, so every scan mux selects its functional input and every
# clock gate follows its own enable. The implementation flow sets
# scan_en_free and leaves the port free, so that repair sees the shift paths
# as well.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow times scan_en as in shift mode, eight functional periods, so that
  # its tree to some 6,400 flops is sized and hold-repaired as a shift path
  # and not as an 800 MHz one.
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold  -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The pool SRAM has only a typical Liberty view, so its arcs get a 10% derate
# in place of the slow and fast corners that it lacks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# -----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

# NoC request and response channels (west edge)
set noc_inputs  [get_ports {noc_req*_valid noc_req*_data* noc_rsp*_ready}]
set noc_outputs [get_ports {noc_req*_ready noc_rsp*_valid noc_rsp*_data*}]
set_input_delay  {*}$outside -max 500 $noc_inputs
set_input_delay  {*}$outside -min 0   $noc_inputs
set_output_delay {*}$outside -max 560 $noc_outputs
set_output_delay {*}$outside -min 0   $noc_outputs

# Pass-through bus (north in, south out)
set_input_delay  {*}$outside -max 690 [get_ports hif_tx_in*]
set_input_delay  {*}$outside -min 0   [get_ports hif_tx_in*]
set_output_delay {*}$outside -max 625 [get_ports hif_tx_out*]
set_output_delay {*}$outside -min 0   [get_ports hif_tx_out*]

# Reset and scan (north edge)
set static_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -max 500 $static_inputs
set_input_delay  {*}$outside -min 0   $static_inputs
set_output_delay {*}$outside -max 560 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
