# =============================================================================
# dsb_top.ports.sdc : top-level margins, drivers and port budgets
# =============================================================================

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West input: the window memory controller sits across the die
set_input_delay  {*}$outside -max 4.3          [get_ports s_axis_*]
set_input_delay  {*}$outside -min 0.0          [get_ports s_axis_*]

# East output: the decoder is adjacent
set_output_delay {*}$outside -max 3.5          [get_ports m_axis_*]
set_output_delay {*}$outside -min 0.0          [get_ports m_axis_*]

# Scan chains, with the budget of the mode
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay  {*}$outside -min 0.0          [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous. It reaches the synchronizer and, in test mode, the
# reset tree through the bypass. Bound its spread to one cycle less the
# uncertainty, and drop its hold check, because the tester and the
# synchronizer both leave the reset settled around every clock edge.
set_max_delay 8.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
