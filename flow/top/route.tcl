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
source flow/common/cuts.tcl

set reports $::env(TOP_DIR)/reports

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set route_args [list -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1]
detailed_route {*}$route_args -verbose 1

# -----------------------------------------------------------------------------
# Timing repair on extracted wires
# -----------------------------------------------------------------------------

# The estimates of global route read up to 0.8 ns worse than the
# extraction, so slack above the margin is given back here, on extracted
# wires, and hold ends that miss are mended. The platform's wire values
# hold each cut layer at a tenth of the technology LEF's resistance, which
# sign-off takes whole; on them this stage read the top's setup 0.34 ns
# better than sign-off, and the hold of scan hops from one clock gate's
# branch to another's up to 0.135 ns better. The repair extracts with the
# LEF's cut resistances instead. What is left between the two, about
# 0.10 ns of setup and 0.03 ns of hold on this top, is sign-off's scaling
# of capacitance by corner (12% up at the slow corner, down at the fast
# one), which one extraction for both corners cannot give: setup aims at
# 0.70 ns, and every register and memory takes 0.03 ns more hold
# uncertainty.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *] \
  -filter "name == A_CLK"]
set register_cells [get_cells -filter "is_sequential && ref_name =~ sg13g2_*" *]
set register_clocks [get_pins -of_objects $register_cells -filter "is_register_clock"]
set_lef_cut_resistances $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
# Sign-off judges capacitance limits on capacitance 12% up at the slow
# corner, and the repair on this stage's one extraction: its nets reached
# 308 fF there against the cells' 300 fF. Every pin is held to 300/1.12
# fF here.
set_max_capacitance [expr {0.300 / 1.12}] [current_design]
# The memories' data pins read 0.023 ns thinner still at sign-off's fast
# corner than the other ends (+0.087 ns on one layout, under sign-off's
# floor of 0.09 ns), so their clocks take 0.03 ns more.
set_clock_uncertainty -hold [expr {0.05 + 0.06}] $memory_clocks
set_clock_uncertainty -hold [expr {0.05 + 0.03}] $register_clocks
repair_routed_timing \
  -recover \
  -setup_margin 0.70 \
  -hold_margin  [expr {0.05 + 0.03}] \
  -hold_args    {-hold_missed_only} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules] \
  -route_args   $route_args
unset_clock_uncertainty -hold $memory_clocks
unset_clock_uncertainty -hold $register_clocks

# Sign-off's antenna check read a partition input net at a cumulative
# ratio of 201.39 on Metal3 against 200, where this stage's own check read
# 183.17: the two count a wire's area apart by up to a tenth. Antennas are
# repaired here with that much margin, and the diodes' nets routed again.
if {[repair_antennas sg13g2_antennanp -ratio_margin 15]} {
  detailed_route {*}$route_args
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fill cells alone: the kit's decap cells break its Metal1 spacing
# rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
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
