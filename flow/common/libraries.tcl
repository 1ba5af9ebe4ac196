# =============================================================================
# libraries.tcl : timing views of the cells and memories at one corner
# =============================================================================

# Cell and memory views of each corner, slow unless CORNER names another
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
lassign [dict get $corner_views $corner] cell_view memory_view

# Cells from the platform, whose views sign-off reads too. Memories from the
# platform where it has them, else from the kit.
read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_view.lib
read_liberty $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memory_view.lib
