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
