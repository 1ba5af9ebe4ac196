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
# registers and memories of both levels, which no level's own report shows.
# A pin that no clock reaches, or without a finite arrival, is listed by
# name and left out of the spread, and the count of measured pins is
# checked against the netlists. An unconnected clock pin reads an arrival
# of zero, so the arrival alone does not tell it.
proc take {name pin arrival} {
  upvar #0 $name group
  incr group(count)
  if {$arrival < $group(earliest)} {
    set group(earliest) $arrival
    set group(first)    $pin
  }
  if {$arrival > $group(latest)} {
    set group(latest) $arrival
    set group(last)   $pin
  }
}

proc spread {name} {
  upvar #0 $name group
  if {$group(count) == 0} {
    return "0 none"
  }
  format "%d %.3f from %s (%.3f) to %s (%.3f)" $group(count) [expr {$group(latest) - $group(earliest)}] \
    $group(first) $group(earliest) $group(last) $group(latest)
}

foreach name {all top part} {
  array set $name {count 0 earliest 1e9 latest -1e9 first {} last {}}
}
set unmeasured {}

foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set pin_name [get_full_name $pin]
  set arrival  [get_property $pin arrival_max_rise]
  set clocks   [get_property $pin clocks]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unmeasured $pin_name
    continue
  }

  set level top
  if {$::env(DESIGN) eq "dsb_part"} {
    set level part
  }
  foreach instance $::env(PART_INSTANCES) {
    if {[string match $instance/* $pin_name]} {
      set level part
    }
  }
  take all $pin_name $arrival
  take $level $pin_name $arrival
}

foreach pin_name $unmeasured {
  puts [format "flat_clock_unmeasured %s %s %s" $mode $corner $pin_name]
}
puts [format "flat_clock_pins %s %s %d %d" $mode $corner $all(count) [llength $unmeasured]]
puts [format "flat_clock_spread %s %s top %s" $mode $corner [spread top]]
puts [format "flat_clock_spread %s %s part %s" $mode $corner [spread part]]
puts [format "flat_clock_skew %s %s %s" $mode $corner [spread all]]
