# =============================================================================
# route.tcl : dsb_top fill, detailed route and routed timing
# =============================================================================

read_db $::env(TOP_DIR)/6_groute.odb
source flow/top/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/dsb_top.func.sdc
set_propagated_clock [all_clocks]
source flow/top/routing.tcl

set reports $::env(TOP_DIR)/reports

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fill cells alone, before the route: the kit's decap cells break its
# Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Written before extraction, which drops the router's patches
write_db  $::env(TOP_DIR)/7_route.odb
write_def $::env(TOP_DIR)/7_route.def

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/route_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
