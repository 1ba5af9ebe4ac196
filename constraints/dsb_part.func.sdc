# =============================================================================
# dsb_part.func.sdc : partition constraints in functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 8.695 [get_ports clk]

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------

# Functional mode: scan shift and the test bypasses are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# A scan port is an ordinary registered port outside shift.
set scan_budget 3.0

source [file join [file dirname [info script]] dsb_part.ports.sdc]
