# =============================================================================
# check_top_floorplan.tcl : placed top level against its floorplan
# =============================================================================

# Reads the placed database named by TOP_DB, and exits 1 if a rule fails.

set aspect_range  {1.5 1.9}
set channel_limit 40.0
set spine_min     250.0
set top_layer     TopMetal1
set utilization_range {40.0 60.0}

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
  }
}
verdict scan_flops [expr {$plain == 0 && $flops > 0}] "$flops scan flip-flops, $plain plain"

if {$failures > 0} {
  puts "TOP FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASS"
