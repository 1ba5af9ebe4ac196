# =============================================================================
# libraries.tcl : timing views of the cells and memories by corner
# =============================================================================

# Cell and memory views of each corner, slow unless CORNER names another
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# A repair stage sets timing_corners to {slow fast} before it sources this
# file, so that setup and hold are repaired together.
if {![info exists timing_corners]} {
  set timing_corners [list $corner]
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}

# Cells from the platform, whose views sign-off reads too. Memories from the
# platform where it has them, else from the kit.
foreach timing_corner $timing_corners {
  lassign [dict get $corner_views $timing_corner] cell_view memory_view
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $timing_corner]
  }
  read_liberty {*}$corner_option $::env(PLATFORM_DIR)/lib/$cell_view.lib
  read_liberty {*}$corner_option $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_view.lib
  read_liberty {*}$corner_option $::env(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memory_view.lib
}
