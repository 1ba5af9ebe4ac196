# =============================================================================
# measure_power.tcl : partition power from one workload's activity
# =============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $::env(CORNER)] cell_view memory_view

read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
read_liberty $kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_view.lib
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  puts "power: no parasitics, wires are estimated by placement"
  estimate_parasitics -placement
}

read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation
report_power
