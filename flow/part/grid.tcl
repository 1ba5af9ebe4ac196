# =============================================================================
# grid.tcl : partition power grid
# =============================================================================

read_db $::env(PART_DIR)/2_scan.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Cell grid
# -----------------------------------------------------------------------------

# Metal1 rails, and vertical TopMetal1 straps over the whole die, which are
# the partition's supply pins. No straps on Metal5 over the cells, so that
# Metal5 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------

# The memories' supply pins are upright Metal4 stripes. Metal5 straps over
# each memory alone cross them and reach up to the TopMetal1 straps.
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe  -grid memory -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(PART_DIR)/3_grid.odb
