# =============================================================================
# measure_trees.tcl : depth and slew of the reset and scan-enable trees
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
# Trees
# -----------------------------------------------------------------------------

# The test ports are free, so that slews reach the scan enable's tree.
unset_case_analysis [get_ports {scan_en test_mode}]

# Levels of buffers and inverters behind a net, and the pins past them
proc tree_sinks {net} {
  set sinks  {}
  set queue  [list $net]
  set levels 0
  while {[llength $queue]} {
    set next {}
    foreach member $queue {
      foreach pin [get_pins -of_objects $member -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [get_property $cell ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend sinks $pin
        }
      }
    }
    if {[llength $next]} {
      incr levels
    }
    set queue $next
  }
  return [list $levels $sinks]
}

# The released reset's tree starts at the test bypass mux behind the
# synchronizer.
set released [get_pins -of_objects [get_cells u_rst_sync.released*] -filter "direction == output"]
set bypass {}
foreach pin [lindex [tree_sinks [get_nets -of_objects $released]] 1] {
  if {[regexp {^sg13g2_mux2_} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set bypass [get_cells -of_objects $pin]
  }
}
if {$bypass eq ""} {
  error "no test bypass mux behind the reset synchronizer"
}

# Partition pins are hierarchical and carry no slew of their own, so they
# are counted apart.
foreach {tree net} [list reset [get_nets -of_objects [get_pins -of_objects $bypass -filter "direction == output"]] \
                         scan_en [get_nets scan_en]] {
  lassign [tree_sinks $net] levels sinks
  set worst     0.0
  set worst_pin ""
  set measured  0
  set partition 0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > -1e30} {
      incr measured
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "dsb_part"} {
      incr partition
    } else {
      error "no slew at [get_full_name $pin]"
    }
  }
  puts [format "tree %s %s: %d levels, %d pins with a slew and %d partition pins, largest slew %.3f ns at %s" \
    $tree $corner $levels $measured $partition $worst $worst_pin]
}
