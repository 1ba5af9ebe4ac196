# =============================================================================
# handoff_sdc.tcl : one mode's constraints resolved on the routed layout
# =============================================================================

read_db $::env(HANDOFF_DB)

# -----------------------------------------------------------------------------
# Corners and parasitics
# -----------------------------------------------------------------------------

# The setup and hold corners, each with sign-off's extraction
set timing_corners {slow fast}
source $::env(HANDOFF_LIBRARIES)
foreach {corner spef} $::env(HANDOFF_SPEF) {
  read_spef -corner $corner $spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the built tree. With
# both corners loaded, the reference pin is the register nearest the mean at
# both; sign-off times one corner at a time and may take another register
# at each.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_OUT)
