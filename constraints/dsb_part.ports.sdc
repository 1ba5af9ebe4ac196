# =============================================================================
# dsb_part.ports.sdc : partition margins, drivers and port budgets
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

# The timing views are written with abstract_views set, and so without
# drivers, because a driver's delay would enter every arc of the views.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every port has a top register next to it, which takes 3.0 ns of the cycle
# on each side: 0.7 clock-to-output + 1.8 channel wire and repeaters + 0.5 skew.
set port_in_max  3.0
set port_out_max 3.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chip broadcast, configuration and descriptor load
set_input_delay  {*}$outside -max $port_in_max  [get_ports {chip_* cfg_* desc_*}]
set_input_delay  {*}$outside -min 0.0           [get_ports {chip_* cfg_* desc_*}]

# Pilot results and credits
set_output_delay {*}$outside -max $port_out_max [get_ports pilot_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0           [get_ports pilot_* -filter "direction == output"]
set_input_delay  {*}$outside -max $port_in_max  [get_ports pilot_take]
set_input_delay  {*}$outside -min 0.0           [get_ports pilot_take]

# Polynomial updates
set_input_delay  {*}$outside -max $port_in_max  [get_ports upd_*]
set_input_delay  {*}$outside -min 0.0           [get_ports upd_*]

# Symbols and credits
set_output_delay {*}$outside -max $port_out_max [get_ports sym_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0           [get_ports sym_* -filter "direction == output"]
set_input_delay  {*}$outside -max $port_in_max  [get_ports sym_take]
set_input_delay  {*}$outside -min 0.0           [get_ports sym_take]

# Released reset from the top's synchronizer
set_input_delay  {*}$outside -max $port_in_max  [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0           [get_ports rst_n]

# Scan chains, with the budget of the mode
set_input_delay  {*}$outside -max $scan_budget  [get_ports scan_in]
set_input_delay  {*}$outside -min 0.0           [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget  [get_ports scan_out]
set_output_delay {*}$outside -min 0.0           [get_ports scan_out]
