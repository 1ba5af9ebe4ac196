// =============================================================================
// scan_capture.vlt : one partition model for the top's capture bench
// =============================================================================

`verilator_config

// The four partition instances share one compiled model.
hier_block -module "dsb_part"
