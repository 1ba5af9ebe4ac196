# =============================================================================
# close.tcl : closing rounds on the routed ECO, for the limits of the nets
#             that it drew
# =============================================================================

# Every detailed route of the ECO can move nets that it did not touch, and
# the route after the repair had no repair after it: ECO run 17 left a new
# row clock gate's enable net drawn round the gain memory with 3.4 ns of
# slew at sign-off. Each round here extracts the routed top with the
# technology LEF's cut resistances, buffers the nets that the ECO drew or
# drew again and that come within the margins of their slew or capacitance
# limits, and routes what changed. The nets that the ECO left as they were
# and the cells already placed are held. It ends when a round finds nothing
# to buffer, and fails if rounds run out first.

# The database takes each cut layer's resistance from the technology LEF at
# a tenth of the LEF's value (Via1 reads 2 ohm where the LEF gives 20). The
# LEF's own values are set again before the extractions that judge limits,
# as the sign-off extraction reads them.
proc lef_cut_resistances {lef} {
  set file [open $lef]
  set layer ""
  set cut 0
  set set 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
        puts "extraction: $layer at $ohms ohm"
        incr set
      }
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
      set cut 0
    }
  }
  close $file
  if {$set == 0} {
    error "no cut layer resistance read from $lef"
  }
}

read_db $::env(ECO_DIR)/9_route.odb
source flow/top/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/dsb_top.func.sdc
set_propagated_clock [all_clocks]
source flow/top/routing.tcl
source flow/eco/common.tcl

set block   [ord::get_db_block]
set reports $::env(ECO_DIR)/reports
set rounds  $::env(ECO_CLOSE_ROUNDS)
set margin  $::env(ECO_CLOSE_MARGIN)

lef_cut_resistances $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set start_lengths [read_wire_lengths $reports/start_wires.txt]

set closed 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
  report_check_types -max_slew -max_capacitance -violators > $reports/close_${round}_limits.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # The ECO's nets: new, or routed to another length than in the start
  set held {}
  set free 0
  dict for {name length} [wire_lengths] {
    set net [$block findNet $name]
    if {[$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    if {[dict exists $start_lengths $name] && [dict get $start_lengths $name] == $length} {
      $net setDoNotTouch 1
      lappend held $net
    } else {
      incr free
    }
  }

  remove_fillers
  record_start
  set cells [llength [$block getInsts]]
  global_route -start_incremental
  hold_start
  repair_design -slew_margin $margin -cap_margin $margin
  release_start
  foreach net $held {
    $net setDoNotTouch 0
  }
  set added [expr {[llength [$block getInsts]] - $cells}]
  puts "close: round $round, $free nets of the ECO free, $added cells added"

  legalize
  global_route -end_incremental
  set touched [clear_changed_wires $reports/close_${round}_touched_nets.txt]
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  if {$touched == 0} {
    set closed 1
    break
  }
  route_held $reports/close_${round}_drc.rpt
}

if {!$closed} {
  error "close: nets still within the margins after $rounds rounds"
}

check_antennas -report_file $reports/close_antennas.rpt
write_db  $::env(ECO_DIR)/7_route.odb
write_def $::env(ECO_DIR)/7_route.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/7_route_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/7_route_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_limits.rpt
