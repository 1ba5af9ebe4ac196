# =============================================================================
# route.tcl : partition detailed route, fill and final timing
# =============================================================================

read_db $::env(PART_DIR)/6_grt.odb
set timing_corners {slow fast}
source flow/common/libraries.tcl
source flow/common/settings.tcl
source flow/common/cuts.tcl

# Scan enable free, as in the earlier stages
set ::clock_tree_built 1
read_sdc constraints/dsb_part.func.sdc
unset_case_analysis [get_ports scan_en]

set reports $::env(PART_DIR)/reports

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Timing repair on extracted wires
# -----------------------------------------------------------------------------

# Hold into the memories' data pins fell from 0.08 ns at global route to
# 0.04 ns at sign-off. It is repaired again on the extracted wires, with the
# extraction rules that sign-off reads, and rerouted. Only the ends under
# the margin are padded. Sign-off read the other ends 10 to 15 ps thinner
# than this stage and the memories' data pins thinner still, which the
# margin and the memory clocks' extra uncertainty allow for. The snapshot
# controller's registers read up to 32 ps thinner (+0.088 ns), so their
# clocks take 0.02 ns more; a margin of 0.14 ns for all ends took 334
# buffers against 138.
# The platform's wire values hold each cut layer at a tenth of the
# technology LEF's resistance, which sign-off takes whole. On them this
# stage read a scan hop into the symbol queue at +0.12 ns of hold where
# sign-off read +0.078 ns, under its floor of 0.09 ns, so the repair
# extracts with the LEF's cut resistances, as the top's does.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_lef_cut_resistances $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set memory_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"] \
  -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.1 $memory_clocks
set snapshot_clocks [get_pins -of_objects [get_cells -hierarchical -filter "is_sequential && full_name =~ u_snap.*"] \
  -filter "is_register_clock"]
set_clock_uncertainty -hold 0.07 $snapshot_clocks
repair_routed_timing \
  -hold_margin  0.12 \
  -hold_args    {-hold_missed_only} \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args   [list -output_drc $reports/route_drc.rpt]
unset_clock_uncertainty -hold $memory_clocks
unset_clock_uncertainty -hold $snapshot_clocks

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only: the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_antennas -report_file $reports/route_antennas.rpt
check_wiring
drt::check_drc -output_file $reports/route_check_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $::env(PART_DIR)/final.odb
write_verilog $::env(PART_DIR)/final.v
write_def     $::env(PART_DIR)/final.def

# Nominal capacitance, which sign-off takes 12% up at the slow corner and
# 12% down at the fast one
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end  > $reports/route_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
