# =============================================================================
# libraries.tcl : top-level timing views at the slow and fast corners
# =============================================================================

# Setup is timed and repaired at the slow corner, hold at both.
define_corners slow fast

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}

# The platform's copy of the 64x64 view limits A_DOUT to 6.4e-14 pF, so
# every macro output breaks its capacitance limit; the kit's copy gives
# 0.064 pF and is read here alone.
set memory_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

foreach {corner views} $corner_views {
  lassign $views cell_view memory_view partition_view
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cell_view.lib
  read_liberty -corner $corner $memory_folder/RM_IHPSG13_1P_64x64_c2_bm_bist_$memory_view.lib
  read_liberty -corner $corner $::env(PART_VIEWS)/dsb_part_$partition_view.lib
}
