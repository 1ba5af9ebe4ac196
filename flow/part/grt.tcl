# =============================================================================
# grt.tcl : partition global route, antenna and timing repair
# =============================================================================

read_db $::env(PART_DIR)/5_cts.odb
set timing_corners {slow fast}
source flow/common/libraries.tcl
source flow/common/settings.tcl

# Port budgets count from the mean arrival of the built tree. The scan
# enable is left free, so that shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc constraints/dsb_part.func.sdc
unset_case_analysis [get_ports scan_en]

set reports $::env(PART_DIR)/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Metal2 and Metal3 are kept light for pin access, which shortens detailed
# routing by half against an even adjustment.
set_global_routing_layer_adjustment Metal2       0.65
set_global_routing_layer_adjustment Metal3       0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect
check_antennas -report_file $reports/grt_antennas.rpt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end  > $reports/grt_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_limits.rpt

write_db $::env(PART_DIR)/6_grt.odb
