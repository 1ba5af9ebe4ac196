# =============================================================================
# check_top_floorplan.tcl : placed top level against its floorplan
# =============================================================================

# Reads the placed database named by TOP_DB, and exits 1 if a rule fails.

set aspect_range  {1.5 1.9}
set channel_limit 40.0
set spine_min     250.0
set top_layer     TopMetal1
set utilization_range {40.0 60.0}
set spare_share   {0.75 1.75}

set orientations {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}

set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

if {[catch {read_db $::env(TOP_DB)} message]} {
  puts "FAIL  database               $message"
  exit 1
}
if {[catch {source flow/common/spares.tcl} message]} {
  puts "FAIL  spare_plan             $message"
  exit 1
}
set block [ord::get_db_block]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
verdict aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.2f x %.2f um, %.2f:1, long side west to east" $width $height $aspect]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

set partitions {}
set memories   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "dsb_part"} {
    dict set partitions [$inst getName] $inst
  } else {
    lappend memories $inst
  }
}
verdict partition_count [expr {[dict size $partitions] == 4}] "[dict size $partitions] partitions"

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach {name orient} $orientations {
  if {![dict exists $partitions $name]} {
    verdict "orient $name" 0 "missing"
    continue
  }
  set inst [dict get $partitions $name]
  set box  [$inst getBBox]
  set west  [expr {[$box xMax] <= $centre_x}]
  set south [expr {[$box yMax] <= $centre_y}]
  set quadrant [expr {$south ? "south" : "north"}]-[expr {$west ? "west" : "east"}]
  set wanted [dict get {u_part0 south-west u_part1 south-east u_part2 north-west u_part3 north-east} $name]
  verdict "orient $name" [expr {[$inst getOrient] eq $orient && $quadrant eq $wanted}] \
    "[$inst getOrient] in the $quadrant quadrant"
}

# Channel between the west and east pairs, spine between the south and north
if {[dict size $partitions] == 4} {
  set sw [[dict get $partitions u_part0] getBBox]
  set se [[dict get $partitions u_part1] getBBox]
  set nw [[dict get $partitions u_part2] getBBox]
  set channel [microns [expr {[$se xMin] - [$sw xMax]}]]
  set spine   [microns [expr {[$nw yMin] - [$sw yMax]}]]
  verdict channel [expr {$channel > 0 && $channel <= $channel_limit}] [format "%.2f um wide" $channel]
  verdict spine [expr {$spine >= $spine_min}] [format "%.2f um high" $spine]

  # Memories inside the spine
  foreach memory $memories {
    set box [$memory getBBox]
    set inside [expr {[$box yMin] >= [$sw yMax] && [$box yMax] <= [$nw yMin]}]
    verdict "spine [[$memory getMaster] getName]" $inside "[$memory getName]"
  }
}
verdict memory_count [expr {[llength $memories] == 3}] "[llength $memories] least-squares memories"

# -----------------------------------------------------------------------------
# Utilization of the spine and channel
# -----------------------------------------------------------------------------

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0}]
verdict utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f%% of the spine's and channel's rows" $utilization]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set astray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[string match "s_axis_*" $name]} {
    set edge_ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match "m_axis_*" $name]} {
    set edge_ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set edge_ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$edge_ok} {
    lappend astray $name
  }
}
verdict pin_sides [expr {[llength $astray] == 0}] \
  "[llength $astray] pins off their edge (west input, east output, south clock, reset and test) [lrange $astray 0 2]"

# -----------------------------------------------------------------------------
# Routing layers and scan
# -----------------------------------------------------------------------------

set tech  [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
verdict routing_layers [expr {[$block getMaxRoutingLayer] <= $limit}] \
  "signals up to [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"

set plain 0
set flops 0
set registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[string match "sg13g2_*lgcp*" [$master getName]] || [string match "sg13g2_dll*" [$master getName]]} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    incr plain
  } else {
    incr flops
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend registers $inst
    }
  }
}
verdict scan_flops [expr {$plain == 0 && $flops > 0}] "$flops scan flip-flops, $plain plain"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set census  [spare_census]
set faults  [dict get $census faults]
set grid    [dict get $spare_grids [$block getName]]
set planned [expr {[dict get $grid columns] * [dict get $grid rows]}]
set full    [llength [dict get $census full]]
verdict spare_groups [expr {$full == $planned && [llength [dict get $census groups]] == $planned &&
                            [llength [dict get $faults cells]] == 0}] \
  "$full of $planned groups full, [dict get $census cells] cells [lrange [dict get $faults cells] 0 1]"
verdict spare_ties [expr {[llength [dict get $faults ties]] == 0}] \
  [format "%d tie cells hold %d pins, at most %d a cell and %.1f um away (bound %d, %.0f um) %s" \
    [dict get $census ties] [dict get $census pins] [dict get $census widest] [dict get $census farthest] \
    $spare_tie_pins $spare_tie_reach [lrange [dict get $faults ties] 0 1]]
verdict spare_outputs [expr {[llength [dict get $faults outputs]] == 0}] \
  "[llength [dict get $faults outputs]] spare outputs connected [lrange [dict get $faults outputs] 0 1]"
verdict spare_clock [expr {[llength [dict get $faults clock]] == 0 && [llength $spare_flops] == [llength $spare_clock_pins] * $planned}] \
  "[llength $spare_flops] spare flip-flops, [llength [dict get $faults clock]] off clk [lrange [dict get $faults clock] 0 1]"
verdict spare_hold [expr {[llength [dict get $faults hold]] == 0}] \
  "[llength [dict get $faults hold]] spare cells or nets not dont_touch and fixed [lrange [dict get $faults hold] 0 1]"

lassign [spare_register_reach $registers [dict get $census centres]] reach worst
verdict spare_reach [expr {$reach <= $spare_reach}] \
  [format "every flip-flop within %.1f um of a full group (%s), bound %.0f um" $reach $worst $spare_reach]

set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match spare_* [$inst getName]] &&
      ![regexp {^sg13g2_(decap|fill|antennanp)} [$master getName]]} {
    incr others
  }
}
set share [expr {$others ? 100.0 * [dict get $census cells] / $others : 0}]
verdict spare_share [expr {$share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1]}] \
  [format "%d spare cells, %.2f%% of %d other cells, range %.2f to %.2f%%" [dict get $census cells] $share \
    $others {*}$spare_share]

# A spare flip-flop with both scan pins on its low tie net and its output
# open is on no chain.
set open_scan {}
foreach inst $spare_flops {
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_g*_low_* [$net getName]]} {
      lappend open_scan [$inst getName]/$pin
    }
  }
}
verdict spare_scan [expr {[llength $open_scan] == 0 && [llength [dict get $faults outputs]] == 0}] \
  "[llength $open_scan] spare scan pins not tied low, [llength [dict get $faults outputs]] outputs connected [lrange $open_scan 0 1]"

if {$failures > 0} {
  puts "TOP FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
