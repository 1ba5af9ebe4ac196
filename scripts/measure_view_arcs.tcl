# =============================================================================
# measure_view_arcs.tcl : flat insertion delay and port arcs at one corner
# =============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(CORNER)

# One corner a session, as the views are written
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $views $corner] cell_view memory_view extraction

# -----------------------------------------------------------------------------
# Libraries, netlists and sign-off's extraction
# -----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/$cell_view.lib
read_liberty $kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_view.lib
read_liberty $kit/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$memory_view.lib

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design dsb_top

read_spef $::env(SPEF_DIR)/$extraction.spef
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $instance $::env(PART_SPEF_DIR)/$extraction.spef
}

# Without port drivers, as the views are written
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Arcs as a timing view gives them
# -----------------------------------------------------------------------------

# A view's arcs count from the clock pin with no source latency, no
# uncertainty, no port delay, no driver and no load: the first entry of
# each table. The same is set here on the clock and the two ports that are
# measured.
set clock_port [get_ports clk]
set_input_transition 0 $clock_port
set_drive 0 $clock_port
set west [get_ports {s_axis_tdata[0]}]
set east [get_ports {m_axis_tdata[0]}]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk $west
set_input_transition 0 $west
set_drive 0 $west
set_output_delay 0 -clock clk $east
set_load 0 $east

# Arrival at every register and memory clock pin, of both levels and of the
# top's own
foreach level {all top} {
  array set $level {earliest 1e9 latest -1e9 count 0}
}
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6
      || ![string is double -strict $early] || abs($early) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set levels {all}
  if {![string match u_part* [get_full_name $pin]]} {
    lappend levels top
  }
  foreach level $levels {
    upvar 0 $level group
    set group(earliest) [expr {min($group(earliest), $early)}]
    set group(latest)   [expr {max($group(latest), $late)}]
    incr group(count)
  }
}
foreach level {all top} {
  upvar 0 $level group
  if {$group(count) == 0} {
    error "no register clock pins found at level $level"
  }
  puts [format "arc %s insertion_%s %.3f %.3f %d" $corner $level $group(earliest) $group(latest) $group(count)]
}

# West setup: the period less the slack of the worst path from the port
set period [get_property [get_clocks clk] period]
set west_path [find_timing_paths -from $west -path_delay max]
if {[llength $west_path] == 0} {
  error "no path from the west port"
}
puts [format "arc %s west_setup %.3f" $corner [expr {$period - [get_property $west_path slack]}]]

# East clock to output: the period less the slack of the worst path to the
# port, whose required time is the period
set east_path [find_timing_paths -to $east -path_delay max]
if {[llength $east_path] == 0} {
  error "no path to the east port"
}
puts [format "arc %s east_output %.3f" $corner [expr {$period - [get_property $east_path slack]}]]
