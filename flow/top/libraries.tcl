# =============================================================================
# libraries.tcl : top-level timing views by corner
# =============================================================================

# Setup is timed and repaired at the slow corner, hold at both. A views
# session loads only the corner that CORNER names.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   typ}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}
if {[info exists ::env(CORNER)]} {
  set timing_corners [list $::env(CORNER)]
} else {
  set timing_corners {slow fast}
}
define_corners {*}$timing_corners

# The platform's copy of the 64x64 view limits A_DOUT to 6.4e-14 pF, so
# every macro output breaks its capacitance limit; the kit's copy gives
# 0.064 pF and is read here alone.
set memory_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach timing_corner $timing_corners {
  lassign [dict get $corner_views $timing_corner] cell_view memory_view partition_view
  read_liberty -corner $timing_corner $::env(PLATFORM_DIR)/lib/$cell_view.lib
  read_liberty -corner $timing_corner $memory_folder/RM_IHPSG13_1P_64x64_c2_bm_bist_$memory_view.lib
  read_liberty -corner $timing_corner $::env(PART_VIEWS)/dsb_part_$partition_view.lib
}
