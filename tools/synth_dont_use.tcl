# =============================================================================
# synth_dont_use.tcl : library cells that synthesis must not choose
# =============================================================================

# Pads, bus holders, tri-state drivers and latches have no place in the logic.
# Clock gates come only from the RTL's wrapper. Scan flip-flops replace the
# plain ones in layout, and delay cells are left to hold repair. The
# platform bars the stronger plain flip-flop, which has no scan twin in use.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_sighold
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
  sg13g2_dfrbp_2
}
