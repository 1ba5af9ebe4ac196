# =============================================================================
# place.tcl : dsb_top global placement, repair and slow-corner timing
# =============================================================================

read_db $::env(TOP_DIR)/2_grid.odb
source flow/common/libraries.tcl
read_liberty $::env(PART_LIB)
source flow/common/settings.tcl
read_sdc constraints/dsb_top.func.sdc
set_routing_layers -signal Metal1-TopMetal1

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reports $::env(TOP_DIR)/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every port that switches gets a buffer next to its pin.
buffer_ports -inputs -outputs

global_placement -timing_driven -density 0.6

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The scan enable and the test mode are held by case analysis, so their
# trees are built only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Rows lie only in the spine and the channel, so they are the room of the
# top's own cells.
set row_area  0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

set cell_area  0.0
set cell_count 0
set ram_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set ram_area [expr {$ram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set utilization [open $reports/place_utilization.rpt w]
puts $utilization [format "top cells                    %8d" $cell_count]
puts $utilization [format "cell area                    %8.0f um2" $cell_area]
puts $utilization [format "row area                     %8.0f um2" $row_area]
puts $utilization [format "cells over rows              %8.1f %%" [expr {100.0 * $cell_area / $row_area}]]
puts $utilization [format "cells and macros over spine  %8.1f %%" \
  [expr {100.0 * ($cell_area + $ram_area) / ($row_area + $ram_area)}]]
close $utilization

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.rpt

# Worst interface paths out of and into each partition, with its clock,
# reset and scan pins left out
set interface "name !~ scan_* && name != clk && name != rst_n && name != scan_en && name != test_mode"
file delete $reports/place_partitions.rpt
foreach cell [get_cells -filter "ref_name == dsb_part" *] {
  set outputs [get_pins -of_objects $cell -filter "direction == output && $interface"]
  set inputs  [get_pins -of_objects $cell -filter "direction == input && $interface"]
  report_checks -path_delay max -through $outputs -fields {slew cap fanout} >> $reports/place_partitions.rpt
  report_checks -path_delay max -to $inputs -fields {slew cap fanout} >> $reports/place_partitions.rpt
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

write_db  $::env(TOP_DIR)/3_place.odb
write_def $::env(TOP_DIR)/3_place.def
