# =============================================================================
# measure_scan.tcl : top netlist written from the routed layout
# =============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)

read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)

# The layout names some nets like the instances that drive them, which
# Verilog forbids, so for simulation those nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_verilog $::env(SIMULATION_NETLIST_OUT)
