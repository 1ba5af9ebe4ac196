# =============================================================================
# handoff_netlists.tcl : routed netlists with and without supply pins
# =============================================================================

read_db $::env(HANDOFF_DB)

write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
