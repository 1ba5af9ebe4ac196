# =============================================================================
# scan.tcl : dsb_top scan flip-flops in place of the plain ones
# =============================================================================

read_db $::env(TOP_DIR)/1_floorplan.odb
source flow/top/libraries.tcl
source flow/common/settings.tcl
read_sdc constraints/dsb_top.func.sdc
source flow/common/scan.tcl

# Before the power grid, on which scan replacement is known to fail
set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flip-flops replaced"

report_design_area
write_db $::env(TOP_DIR)/2_scan.odb
