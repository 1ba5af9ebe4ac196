# =============================================================================
# dsb_top.shift.sdc : top-level constraints in scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Scan shift at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------

# Shift: every flip-flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset and clock-gate bypasses are on.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# The tester strobes the scan ports a quarter of the shift cycle apart.
set scan_budget 10.0

source [file join [file dirname [info script]] dsb_top.ports.sdc]
