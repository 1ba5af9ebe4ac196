# =============================================================================
# measure_flat_timing.tcl : flat slack and clock spread across both levels
# =============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)
set mode   $::env(MODE)

# One corner a session, so that no clock latency mixes two corners
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cell_view memory_view extraction

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
read_liberty $kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_view.lib
read_liberty $kit/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memory_view.lib

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A partition's extraction goes under each of its instances.
read_spef $::env(SPEF_DIR)/$extraction.spef
foreach instance $::env(PART_INSTANCES) {
  read_spef -path $instance $::env(PART_SPEF_DIR)/$extraction.spef
}

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

puts [format "flat_setup_slack %s %s %.3f" $mode $corner [sta::worst_slack -max]]
puts [format "flat_hold_slack %s %s %.3f" $mode $corner [sta::worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# -----------------------------------------------------------------------------
# Clock arrival at every register
# -----------------------------------------------------------------------------

# The spread of the clock's late arrival over the clock pins of all
# registers and memories of both levels, which no level's own report shows
set earliest 1e9
set latest  -1e9
set count    0
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  incr count
  if {$arrival < $earliest} {
    set earliest $arrival
    set first    [get_full_name $pin]
  }
  if {$arrival > $latest} {
    set latest $arrival
    set last   [get_full_name $pin]
  }
}
puts [format "flat_clock_pins %s %s %d" $mode $corner $count]
puts [format "flat_clock_skew %s %s %.3f from %s (%.3f) to %s (%.3f)" $mode $corner \
  [expr {$latest - $earliest}] $first $earliest $last $latest]
