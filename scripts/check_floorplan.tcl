# =============================================================================
# check_floorplan.tcl : placed partition against its floorplan and scan plan
# =============================================================================

# Reads the placed database named by PART_DB, and exits 1 if a rule fails.

set plan_utilization 52.0
set utilization_band  5.0
set keep_out         10.0
set clock_corner    100.0
set chains            4
set top_layer        Metal5
set spare_share      {0.75 1.75}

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

if {[catch {read_db $::env(PART_DB)} message]} {
  puts "FAIL  database               $message"
  exit 1
}
if {[catch {source flow/common/spares.tcl} message]} {
  puts "FAIL  spare_plan             $message"
  exit 1
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Cells and memories over the core, as planned at the floorplan
set cell_area 0.0
set macros    {}
set cells     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $plan_utilization) <= $utilization_band}] \
  [format "%.1f%% of the core, plan %.0f%% +- %.0f" $utilization $plan_utilization $utilization_band]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

verdict macro_count [expr {[llength $macros] == 2}] "[llength $macros] memories"

# Pins face the logic: every signal pin lies on the memory's north edge,
# and the memory sits flush with the core's south edge.
foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  set wrong 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && ($y - [$box yMin]) < ([$box yMax] - $y)} {
      incr wrong
    }
  }
  verdict "orientation" [expr {$wrong == 0}] "$name [$macro getOrient], $wrong pins face south"
  verdict "south_edge" [expr {[$box yMin] == [$core yMin]}] \
    [format "%s at y %.2f, core edge %.2f" $name [microns [$box yMin]] [microns [$core yMin]]]
}

# No cell within the keep-out of a memory
set intruders {}
foreach macro $macros {
  set box  [$macro getBBox]
  set grow [expr {int($keep_out * [$block getDefUnits])}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $grow && [$cell xMin] < [$box xMax] + $grow &&
        [$cell yMax] > [$box yMin] - $grow && [$cell yMin] < [$box yMax] + $grow} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keep_out um of a memory [lrange $intruders 0 2]"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every signal pin on the spine edge, the clock pin near its east corner
set astray {}
set clock_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] != [$die yMax]} {
    lappend astray [$bterm getName]
  }
  if {[$bterm getName] eq "clk"} {
    set clock_x [microns [expr {[$die xMax] - [$box xMax]}]]
  }
}
verdict pin_side [expr {[llength $astray] == 0}] \
  "[llength $astray] signal pins off the north edge [lrange $astray 0 2]"
verdict clock_pin [expr {$clock_x ne "" && $clock_x <= $clock_corner}] \
  "clk [expr {$clock_x eq "" ? "missing" : [format "%.1f um from the east corner" $clock_x]}]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set tech    [ord::get_db_tech]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set limit   [[$tech findLayer $top_layer] getRoutingLevel]
set above   {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr {[$block getMaxRoutingLayer] == $limit && [llength $above] == 0}] \
  "signals on $lowest to $highest, [llength $above] pins above $top_layer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Every flip-flop is a scan flip-flop with its enable on the scan enable
# tree. The spare flip-flops stay off the chains.
set plain {}
set flops {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain [$inst getName]
  } elseif {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    lappend flops $inst
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flip-flops, [llength $plain] plain [lrange $plain 0 2]"

# The loads on a net behind buffers and inverters, each with the number
# of inversions on its way
proc loads_behind_buffers {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set step [string match "sg13g2_inv_*" $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_behind_buffers [$output getNet] [expr {$inversions + $step}]]
        }
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inversions]
  }
  return $found
}

# Each chain runs from its scan input through SCD and Q to its scan output
set enable_loads {}
foreach load [loads_behind_buffers [[$block findBTerm scan_en] getNet]] {
  lassign $load iterm inversions
  if {[$iterm getTypeName] eq "dbITerm" && $inversions % 2 == 0} {
    lappend enable_loads [$iterm getId]
  }
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set closed 0
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set next "NULL"
    foreach found [loads_behind_buffers $net] {
      lassign $found load inversions
      if {$inversions % 2} {
        continue
      }
      set kind [$load getTypeName]
      if {$kind eq "dbBTerm" && [$load getName] eq "scan_out\[$chain\]"} {
        set closed 1
      } elseif {$kind eq "dbITerm" && [[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$closed || $next eq "NULL"} {
      break
    }
    lappend chained [$next getName]
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  verdict "chain_$chain" $closed "$length scan flip-flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
set missing [expr {[llength $flops] - [llength [lsort -unique $chained]]}]
set spread  [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict chain_cover [expr {$missing == 0 && [llength $chained] == [llength $flops]}] \
  "$missing flip-flops outside the chains"
verdict chain_balance [expr {$spread <= 1 + [llength $flops] / 100}] "chains of $lengths"

set unenabled 0
foreach inst $flops {
  if {[[$inst findITerm SCE] getId] ni $enable_loads} {
    incr unenabled
  }
}
verdict scan_enable [expr {$unenabled == 0}] "$unenabled scan flip-flops off the scan enable"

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

lassign [spare_register_reach $flops [dict get $census centres]] reach worst
verdict spare_reach [expr {$reach <= $spare_reach}] \
  [format "every flip-flop within %.1f um of a full group (%s), bound %.0f um" $reach $worst $spare_reach]

set others 0
foreach inst $cells {
  if {![string match spare_* [$inst getName]] && ![regexp {^sg13g2_(decap|antennanp)} [[$inst getMaster] getName]]} {
    incr others
  }
}
set share [expr {$others ? 100.0 * [dict get $census cells] / $others : 0}]
verdict spare_share [expr {$share >= [lindex $spare_share 0] && $share <= [lindex $spare_share 1]}] \
  [format "%d spare cells, %.2f%% of %d other cells, range %.2f to %.2f%%" [dict get $census cells] $share \
    $others {*}$spare_share]

set chained_spares {}
set open_scan {}
foreach inst $spare_flops {
  if {[$inst getName] in $chained} {
    lappend chained_spares [$inst getName]
  }
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_g*_low_* [$net getName]]} {
      lappend open_scan [$inst getName]/$pin
    }
  }
}
verdict spare_scan [expr {[llength $chained_spares] == 0 && [llength $open_scan] == 0}] \
  "[llength $chained_spares] spare flip-flops on a chain, [llength $open_scan] scan pins not tied low [lrange [concat $chained_spares $open_scan] 0 1]"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL: $failures rules" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
