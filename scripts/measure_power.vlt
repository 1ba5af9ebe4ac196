// =============================================================================
// measure_power.vlt : bench signals read by the activity recorder
// =============================================================================

`verilator_config

public_flat_rd -module "dsb_tb" -var "clk"
public_flat_rd -module "dsb_tb" -var "rst_n"
public_flat_rd -module "dsb_tb" -var "s_axis_tvalid"
public_flat_rd -module "dsb_tb" -var "s_axis_tuser"
