# =============================================================================
# patch.tcl : functional patch on the routed top
# =============================================================================

read_db $::env(ECO_START)
source flow/top/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/dsb_top.func.sdc
set_propagated_clock [all_clocks]
source flow/top/routing.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $::env(ECO_DIR)/reports
file mkdir $reports

source flow/eco/common.tcl
source $::env(ECO_PATCH)

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

record_start
# Routed lengths of the start's nets, against which the closing stage
# finds the nets that the ECO drew again
write_wire_lengths $reports/start_wires.txt

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

foreach name $eco_removed {
  odb::dbInst_destroy [find_inst $name]
}

foreach name $eco_nets {
  odb::dbNet_create $block $name
}

# Names read from Verilog keep their brackets escaped in the database, as
# the DEF then writes them; a new register's name takes the same form, or
# readers of the DEF take its brackets for a bus index.
proc db_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

foreach {name master source x y} $eco_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no master $master"
  }
  set inst [odb::dbInst_create $block $cell [db_name $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach {name pin} $eco_disconnects {
  [[find_inst $name] findITerm $pin] disconnect
}

# Each tied pin gets a tie cell of its own, as in the placed design
set tie_count 0
foreach {name pin net_name} $eco_connections {
  set inst  [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  if {$net_name eq {$const1} || $net_name eq {$const0}} {
    set master [expr {$net_name eq {$const1} ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$net_name eq {$const1} ? "L_HI" : "L_LO"}]
    set tie    [odb::dbInst_create $block [$db findMaster $master] eco_tie_$tie_count]
    set net    [odb::dbNet_create $block eco_tie_net_$tie_count]
    [$tie findITerm $output] connect $net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    incr tie_count
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "patch: no net $net_name"
    }
  }
  # Tree nets are held against repair; the hold is lifted for the connection
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch 1
  } else {
    $iterm connect $net
  }
}
puts "patch: [llength $eco_removed] cells removed, [expr {[llength $eco_cells] / 5}] added, $tie_count tie cells"

# Nets that the removed cells left without pins
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Scan chain
# -----------------------------------------------------------------------------

# The new flip-flops join the chain of the start flip-flop nearest to them,
# just ahead of it, in the order of a walk from its predecessor.
set new_flops {}
foreach name $eco_new_registers {
  set inst [find_inst $name]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

if {[llength $new_flops] > 0} {
  set sum_x 0
  set sum_y 0
  foreach inst $new_flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]

  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set source [[$inst findITerm SCD] getNet]
    if {$source eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
      continue
    }
    set gap [distance [$inst getLocation] $centre]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
      set best_driver $driver
    }
  }
  if {$best eq ""} {
    error "patch: no scan flip-flop to join"
  }

  set order {}
  set left $new_flops
  set here [$best_driver getLocation]
  while {[llength $left] > 0} {
    set next [lindex $left 0]
    foreach inst $left {
      if {[distance [$inst getLocation] $here] < [distance [$next getLocation] $here]} {
        set next $inst
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here [$next getLocation]
  }

  set source [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  foreach inst $order {
    [$inst findITerm SCD] connect $source
    set source [[$inst findITerm Q] getNet]
  }
  [$best findITerm SCD] connect $source
  set chain_file [open $reports/eco_chain.txt w]
  puts $chain_file "after [$best_driver getName]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts $chain_file "before [$best getName]"
  close $chain_file
  puts "patch: [llength $order] flip-flops join the chain between [$best_driver getName] and [$best getName]"
}

global_connect

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Legalizing every new cell from its patch place scattered the row flags of
# one clock gate over up to 300 um, since the places near the patch's centre
# filled first; their clock then read 708 ps of slew. The new cells are put
# in the free space first, each clock gate's registers together.
place_new_cells
legalize
global_route -end_incremental
check_placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_limits.rpt

global_route -start_incremental
# Repair buffers the new nets and sizes new cells; the start's cells, and
# its nets that the patch did not reach, are held.
hold_start
hold_start_nets
repair_design -slew_margin 20 -cap_margin 20
release_start_nets
release_start
legalize
global_route -end_incremental
check_placement
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/patch_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/patch_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_repaired_limits.rpt

# -----------------------------------------------------------------------------
# Touched nets
# -----------------------------------------------------------------------------

puts "patch: [clear_changed_wires $reports/touched_nets.txt] nets to route again"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(ECO_DIR)/8_patch.odb
