# =============================================================================
# dsb_part.shift.sdc : partition constraints in scan shift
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

# A scan port meets a chain segment of the top: a quarter of the shift cycle.
set scan_budget 10.0

source [file join [file dirname [info script]] dsb_part.ports.sdc]
