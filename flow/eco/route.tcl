# =============================================================================
# route.tcl : detailed route of the patched top
# =============================================================================

read_db $::env(ECO_DIR)/$::env(ECO_ROUTE_FROM).odb
source flow/top/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/dsb_top.func.sdc
set_propagated_clock [all_clocks]
source flow/top/routing.tcl
source flow/eco/common.tcl

set block   [ord::get_db_block]
set reports $::env(ECO_DIR)/reports

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

route_held $reports/$::env(ECO_ROUTE_TO)_drc.rpt

check_antennas -report_file $reports/$::env(ECO_ROUTE_TO)_antennas.rpt

write_db  $::env(ECO_DIR)/$::env(ECO_ROUTE_TO).odb
write_def $::env(ECO_DIR)/$::env(ECO_ROUTE_TO).def

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/$::env(ECO_ROUTE_TO)_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/$::env(ECO_ROUTE_TO)_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/$::env(ECO_ROUTE_TO)_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(ECO_ROUTE_TO)_limits.rpt
