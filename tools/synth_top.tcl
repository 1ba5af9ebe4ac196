# =============================================================================
# synth_top.tcl : gatesyn synthesis of dsb_top around partition boxes
# =============================================================================

set top      dsb_top
set output   $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Cells from the platform, whose views sign-off reads too. The first Liberty
# file sets the time unit, so the memories come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Without the LEF the library's wire load model is taken, which more than
# doubles the wire estimate on this kit.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# The hardened partition's slow view and abstract, once written
set views $::env(PART_VIEWS)
if {[file exists $views/dsb_part_slow.lib]} {
  read_liberty $views/dsb_part_slow.lib
  read_lef $views/dsb_part.lef
}

source $::env(SYNTH_DONT_USE)

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep their names, values and polarity, so that the sign-off
# comparison with the RTL pairs them one to one, and scan reaches every one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates come from the RTL's wrapper alone.
set_clock_gating -off

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The partitions are hardened apart. Without their view, their ports count
# from fixed shares of the period.
read_rtl -top $top -blackbox dsb_part {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $output/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

report_results               > $output/results.txt
report_cell_usage -flat      > $output/cell_usage.txt
report_checks -path_count 20 > $output/checks.txt
write_netlist $output/$top.v
