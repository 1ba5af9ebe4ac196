# =============================================================================
# close.tcl : closing rounds on the routed ECO, for the limits of the nets
#             that it drew
# =============================================================================

# Every detailed route of the ECO can move nets that it did not touch, and
# the route after the repair had no repair after it: ECO run 17 left a new
# row clock gate's enable net drawn round the gain memory with 3.4 ns of
# slew at sign-off, and the routes of run 19 left a short and 17 nets over
# an antenna ratio. Each round here extracts the routed top with the
# technology LEF's cut resistances, buffers the nets that the ECO drew or
# drew again and that come within the margins of their slew or capacitance
# limits, gives the route's antenna violations diodes, and routes what
# changed together with the nets of the last route's violations. The nets
# that the ECO left as they were and the cells already placed are held. It
# ends when a round finds nothing to do, and fails if rounds run out first.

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

# Nets that an antenna report lists with a violation
proc antenna_nets {path} {
  set names {}
  set net ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line - name]} {
      set net $name
    } elseif {$net ne "" && [string match *VIOLATED* $line]} {
      lappend names $net
    }
  }
  close $file
  return [lsort -unique $names]
}
proc listed_antennas {path count} {
  set names [antenna_nets $path]
  if {[llength $names] != $count} {
    error "close: $path lists [llength $names] nets with a violation, where the check counted $count"
  }
  return $names
}
set start_antennas [listed_antennas $reports/start_antennas.rpt [string trim [read [open $reports/start_antennas.count]]]]

# Nets named in a detailed route's violation report
proc drc_nets {path} {
  set names {}
  if {![file exists $path]} {
    error "close: no violation report $path"
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
  }
  close $file
  return [lsort -unique $names]
}

set closed 0
set drc_report $reports/9_route_drc.rpt
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
  report_check_types -max_slew -max_capacitance -violators > $reports/close_${round}_limits.rpt
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  set count [check_antennas -report_file $reports/close_${round}_antennas.rpt]
  set antennas 0
  foreach name [listed_antennas $reports/close_${round}_antennas.rpt $count] {
    if {$name ni $start_antennas} {
      incr antennas
    }
  }
  set shorted [drc_nets $drc_report]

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
  set buffers [expr {[llength [$block getInsts]] - $cells}]
  legalize
  global_route -end_incremental

  # The route's antenna violations that the start does not have get
  # diodes, as in the top's flow
  set diodes 0
  if {$antennas > 0} {
    set before [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -ratio_margin 30
    set diodes [expr {[llength [$block getInsts]] - $before}]
    legalize
  }

  # Nets that the route left in a violation are drawn again
  set touched [clear_changed_wires $reports/close_${round}_touched_nets.txt]
  foreach name $shorted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "close: round $round, $free nets of the ECO free, $buffers buffers, $antennas antenna violations\
    beyond the start's, $diodes diodes, [llength $shorted] nets in route violations, $touched nets to route"

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  if {$touched == 0 && $antennas == 0} {
    set closed 1
    break
  }
  if {$touched == 0} {
    error "close: $antennas antenna violations that the diodes did not reach"
  }
  set drc_report $reports/close_${round}_drc.rpt
  route_held $drc_report
}

if {!$closed} {
  error "close: limits, antennas or route violations left after $rounds rounds"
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
