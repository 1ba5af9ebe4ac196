# =============================================================================
# dsb_top.capture.sdc : top-level constraints in launch-and-capture test
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Delay tests launch and capture at the system cycle.
create_clock -name clk -period 8.695 [get_ports clk]

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------

# Capture cycles: the flip-flops load functional data.
set_case_analysis 0 [get_ports scan_en]
# Test mode: the reset and clock-gate bypasses are on.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# A scan port is an ordinary port outside shift.
set scan_budget 3.0

source [file join [file dirname [info script]] dsb_top.ports.sdc]
