# =============================================================================
# common.tcl : procedures shared by the ECO stages
# =============================================================================

# Sorted instance pins and ports on a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Masters and places of the cells, and pins of the signal nets, at the
# start of a stage
proc record_start {} {
  set ::start_cells [dict create]
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set ::start_pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::start_pins [$net getName] [net_pins $net]
    }
  }
}

# Start cells are held against a repair, which can then size new cells and
# buffer nets. Holding the start's nets as well, so that only nets that reach
# new cells could be buffered, left the new row lookup 0.7 ns further behind.
proc hold_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Start nets whose pins the patch left as they were are held too, so that a
# repair with a margin does not buffer nets that met their limits in the
# start: a buffer that the patch's repair put on the gain memory's write
# data A_DIN[51] was routed round the crowded pin row over about 600 um and
# broke the pin's slew limit at sign-off. Nets that reach new cells stay
# free, so the new logic's loads on start nets can still be buffered.
proc hold_start_nets {} {
  set ::held_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [net_pins $net]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  puts "held: [llength $::held_nets] start nets with their start pins"
}

proc release_start_nets {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set ::held_nets {}
}

proc release_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Every start cell goes back to its start place and orientation, since
# sizing can shift or flip a cell that it then gives its old size again. A resized start cell keeps
# its new size where that fits there, and gets its start master back where
# it would overlap a neighbour or leave its row.
proc keep_resized_in_place {} {
  set rows [dict create]
  set resized {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] start_master x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      if {$start_master ne [$master getName]} {
        lappend resized $inst
        continue
      }
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] $name]
  }
  set row_ends [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  set reverted 0
  foreach inst $resized {
    lassign [$inst getLocation] x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set clash 1
    if {[dict exists $row_ends $y]} {
      foreach span [dict get $row_ends $y] {
        if {[lindex $span 0] <= $x && $right <= [lindex $span 1]} {
          set clash 0
        }
      }
    }
    if {!$clash && [dict exists $rows $y]} {
      foreach cell [dict get $rows $y] {
        lassign $cell left end name
        if {$left < $right && $end > $x} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $::start_cells [$inst getName]] 0]]
      incr reverted
      set right [expr {$x + [[$inst getMaster] getWidth]}]
    } else {
      incr kept
    }
    dict lappend rows $y [list $x $right [$inst getName]]
  }
  puts "resized start cells: $kept kept in place, $reverted given their start size back"
}

# Start cells are locked at their start place while new cells are legalized
proc legalize {} {
  keep_resized_in_place
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# A net whose pins changed, or whose cells changed master or place, loses
# its wires, so that the detailed route draws it again. The names go to a
# file for the report.
proc clear_changed_wires {path} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] &&
        [dict get $::start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set moved $name 1
    }
  }
  set touched {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set file [open $path w]
  puts $file [join [lsort $touched] \n]
  close $file
  return [llength $touched]
}

# -----------------------------------------------------------------------------
# Routing and limits on the routed database
# -----------------------------------------------------------------------------

# Routed length of every signal net, for the nets that the ECO drew again
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  }
  return $lengths
}

proc write_wire_lengths {path} {
  set file [open $path w]
  dict for {name length} [wire_lengths] {
    puts $file "$name $length"
  }
  close $file
}

proc read_wire_lengths {path} {
  set lengths [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    dict set lengths [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $lengths
}

# Start nets into a memory's inputs whose driver lies beyond the memory
# cross it on the top layers, where tracks are few; the router drew such
# nets round the memory when the patch's wires took their tracks (up to
# 1,049 um for 96). Their wiring is held as fixed during a detailed route.
proc hold_memory_crossings {} {
  set ::crossing {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match u_part* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pins_low [expr {[$inst getOrient] in {R0 MY}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getWire] eq "NULL" || [$net getWireType] ne "ROUTED"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] dx dy
          if {($pins_low && $dy > [$box yMax]) || (!$pins_low && $dy < [$box yMin])} {
            $net setWireType FIXED
            lappend ::crossing $net
          }
        }
      }
    }
  }
  puts "route: [llength $::crossing] memory input nets held as fixed wiring"
}

proc release_memory_crossings {} {
  foreach net $::crossing {
    $net setWireType ROUTED
  }
  set ::crossing {}
}

proc route_held {drc_report} {
  hold_memory_crossings
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
  release_memory_crossings
}

# -----------------------------------------------------------------------------
# Placement of new cells in the start's free space
# -----------------------------------------------------------------------------

# Free stretches of each row: the row less every placed cell, macro,
# partition and placement blockage. Fill must be removed first.
proc free_rows {skip} {
  set ::free [dict create]
  set ::row_orient [dict create]
  set ::row_site [dict create]
  set ::row_x0 [dict create]
  set ::row_span [dict create]
  set ::row_top [dict create]
  set taken [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict set ::row_orient $y [$row getOrient]
    dict set ::row_site $y [[$row getSite] getWidth]
    dict set ::row_x0 $y [$box xMin]
    dict lappend ::row_span $y [list [$box xMin] [$box xMax]]
    dict set ::row_top $y [$box yMax]
  }
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isFiller] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_ys [lsort -integer [dict keys $::row_orient]]
  set height [expr {[dict get $::row_top [lindex $row_ys 0]] - [lindex $row_ys 0]}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    # Rows lie on a regular pitch from the lowest one
    set base [lindex $row_ys 0]
    set first [expr {$base + (($y0 - $base) / $height) * $height}]
    for {set y $first} {$y < $y1} {incr y $height} {
      if {[dict exists $::row_orient $y] && [dict get $::row_top $y] > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  foreach y $row_ys {
    set site [dict get $::row_site $y]
    set busy [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set stretches {}
    foreach span [dict get $::row_span $y] {
      lassign $span start end
      set x $start
      foreach piece $busy {
        lassign $piece b0 b1
        if {$b1 <= $x || $b0 >= $end} {
          continue
        }
        if {$b0 > $x} {
          lappend stretches [list $x $b0]
        }
        set x [expr {max($x, $b1)}]
      }
      if {$x < $end} {
        lappend stretches [list $x $end]
      }
    }
    # Ends on the row's site grid
    set x0 [dict get $::row_x0 $y]
    set snapped {}
    foreach stretch $stretches {
      lassign $stretch a b
      set a [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
      set b [expr {$x0 + (($b - $x0) / $site) * $site}]
      if {$b > $a} {
        lappend snapped [list $a $b]
      }
    }
    dict set ::free $y $snapped
  }
  set ::free_ys $row_ys
}

# The nearest free place for a cell of width w to (tx, ty), taken from the
# free stretches; returns {x y}
proc take_free {w tx ty} {
  set best ""
  set best_d 0
  foreach y $::free_ys {
    set dy [expr {abs($y - $ty)}]
    if {$best ne "" && $dy >= $best_d} {
      continue
    }
    set site [dict get $::row_site $y]
    set x0 [dict get $::row_x0 $y]
    set index 0
    foreach stretch [dict get $::free $y] {
      lassign $stretch a b
      if {$b - $a >= $w} {
        set x [expr {min(max($tx, $a), $b - $w)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        if {$x < $a} {
          incr x $site
        }
        set d [expr {abs($x - $tx) + $dy}]
        if {$best eq "" || $d < $best_d} {
          set best [list $x $y $index]
          set best_d $d
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free place for a cell of width $w"
  }
  lassign $best x y index
  lassign [lindex [dict get $::free $y] $index] a b
  set pieces {}
  if {$x > $a} {
    lappend pieces [list $a $x]
  }
  if {$b > $x + $w} {
    lappend pieces [list [expr {$x + $w}] $b]
  }
  dict set ::free $y [lreplace [dict get $::free $y] $index $index {*}$pieces]
  return [list $x $y]
}

proc put {inst x y} {
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# New cells into the free space nearest their places. The registers behind
# each new clock gate go first, each group gathered about its first
# register, so that the group's clock net stays short; its clock buffer then
# takes the place nearest its registers' centre and its gate the place
# nearest the buffer. The other new cells follow, the largest first, each
# nearest the place that the patch gave it.
proc place_new_cells {} {
  set new [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
      dict set new [$inst getName] $inst
    }
  }
  free_rows $new
  set done [dict create]
  foreach name [lsort [dict keys $new]] {
    set buffer [dict get $new $name]
    if {![string match eco_gated_buf_* $name]} {
      continue
    }
    set gate [[[$buffer findITerm A] getNet] getITerms]
    set flops {}
    set gates {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend flops [$iterm getInst]
      }
    }
    foreach iterm $gate {
      if {[$iterm isOutputSignal]} {
        lappend gates [$iterm getInst]
      }
    }
    set sx 0
    set sy 0
    set count 0
    foreach inst $flops {
      if {$count == 0} {
        lassign [$inst getLocation] tx ty
      } else {
        set tx [expr {$sx / $count}]
        set ty [expr {$sy / $count}]
      }
      lassign [take_free [[$inst getMaster] getWidth] $tx $ty] x y
      put $inst $x $y
      dict set done [$inst getName] 1
      incr sx $x
      incr sy $y
      incr count
    }
    lassign [take_free [[$buffer getMaster] getWidth] [expr {$sx / $count}] [expr {$sy / $count}]] x y
    put $buffer $x $y
    dict set done $name 1
    foreach inst $gates {
      lassign [take_free [[$inst getMaster] getWidth] $x $y] gx gy
      put $inst $gx $gy
      dict set done [$inst getName] 1
    }
  }
  # Drivers of the new clock, reset and scan-enable branches (copies of
  # clock gates and tree buffers) go last, each at its loads' centre
  set drivers {}
  dict for {name inst} $new {
    if {![dict exists $done $name] && ([string match eco_gate_* $name] || [string match eco_tree_buf_* $name])} {
      lappend drivers $name
      dict set done $name 1
    }
  }
  set rest {}
  dict for {name inst} $new {
    if {![dict exists $done $name]} {
      set master [$inst getMaster]
      lappend rest [list [expr {[$master getWidth] * [$master getHeight]}] $name $inst]
    }
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $rest]] {
    set inst [lindex $item 2]
    lassign [$inst getLocation] tx ty
    lassign [take_free [[$inst getMaster] getWidth] $tx $ty] x y
    put $inst $x $y
  }
  foreach name [lsort $drivers] {
    set inst [dict get $new $name]
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          incr sx $x
          incr sy $y
          incr count
        }
      }
    }
    if {$count > 0} {
      set tx [expr {$sx / $count}]
      set ty [expr {$sy / $count}]
    } else {
      lassign [$inst getLocation] tx ty
    }
    lassign [take_free [[$inst getMaster] getWidth] $tx $ty] x y
    put $inst $x $y
  }
  puts "placed: [dict size $new] new cells in the start's free space"
}
