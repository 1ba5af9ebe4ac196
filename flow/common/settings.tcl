# =============================================================================
# settings.tcl : threads, wire values and barred cells for every stage
# =============================================================================

set_thread_count $::env(THREADS)

# Wire values fitted by the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# Pads, bus holders, tri-state drivers, latches and plain clock gates have
# no place in the logic. The platform bars the stronger plain flip-flop.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_dfrbp_2
}
