# =============================================================================
# spares.tcl : spare cell groups, placed and held
# =============================================================================

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

set spare_masters {
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_2
  a21o  sg13g2_a21o_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  buf   sg13g2_buf_2
  flop  sg13g2_sdfrbpq_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}
set spare_tie_ports {tielo L_LO tiehi L_HI}

# Cells of a group by row, from the bottom, each tie cell among its loads
set spare_layout {
  {flop_0 tiehi_0 tielo_0 nand2_0}
  {tielo_1 nand2_1 nor2_1}
  {nor2_0 inv_0 tielo_2 inv_1 a21o_0 mux2_0 tielo_3 xor2_0 buf_0}
}

# Tied inputs by tie cell. The flip-flop holds a constant, with the scan
# path shut, and stays off the scan chains. A group holds one flip-flop:
# on release 1.3's first layouts with two a group, the 184 spare
# flip-flops of both levels drew 0.925 mW at full load on their clock
# edges alone, and the tree that balances them with the other registers
# reached 184 pins more. One a group keeps a spare flip-flop within
# spare_reach of every register.
set spare_ties {
  tielo_0 {flop_0/D flop_0/SCD flop_0/SCE nand2_0/A nand2_0/B}
  tielo_1 {nand2_1/A nand2_1/B nor2_1/A nor2_1/B}
  tielo_2 {nor2_0/A nor2_0/B inv_0/A inv_1/A a21o_0/A1 a21o_0/A2 a21o_0/B1}
  tielo_3 {mux2_0/A0 mux2_0/A1 mux2_0/S xor2_0/A xor2_0/B buf_0/A}
  tiehi_0 {flop_0/RESET_B}
}
set spare_clock_pins {flop_0/CLK}

# -----------------------------------------------------------------------------
# Grid by level
# -----------------------------------------------------------------------------

# About 1% of a level's placed cells are spares, 16 cells a group, on a
# grid whose cells are near square. A register can be as far from a group
# as half the diagonal of a grid cell, and spare_reach bounds that
# straight-line distance, from the register's centre to the group's.
#
# Partition: 29,463 placed cells, so 17 to 18 groups. The core of
# 1,648.80 x 824.04 um in 6 x 3 gives a pitch of 274.8 x 274.7 um and
# 194 um at a grid cell's corner. The groups that fall on the memories
# move to the nearest free rows above them.
#
# Top: 27,467 placed cells, so 16 groups, on the spine of 3,356.64 x
# 309.96 um, whose rows lie in three bands. Two rows of 8 give a pitch of
# 419.6 x 155.0 um and 223 um at a corner, so the top takes two rows of
# 10, 335.7 x 155.0 um and 184 um, 20 groups. The channel's rows hold
# the south port buffers and no register, and take no group.
set spare_grids {
  dsb_part {columns 6  rows 3 area core}
  dsb_top  {columns 10 rows 2 area spine}
}
set spare_reach           200.0
set spare_tie_pins        8
set spare_tie_reach       40.0
set spare_macro_clearance 10.0

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# The rectangle that a level's grid covers, in database units
proc spare_area {kind} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  if {$kind eq "core"} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }

  # Spine: the band between the partitions south and north of the centre
  set centre [expr {([$core yMin] + [$core yMax]) / 2}]
  set y0 [$core yMin]
  set y1 [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "dsb_part"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $centre} {
      set y0 [expr {max($y0, [$box yMax])}]
    } elseif {[$box yMin] >= $centre} {
      set y1 [expr {min($y1, [$box yMin])}]
    }
  }
  return [list [$core xMin] $y0 [$core xMax] $y1]
}

# Cuts the span x0..x1 out of a sorted list of free spans
proc spare_cut {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $span
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

# Common part of two sorted lists of spans
proc spare_overlap {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$a < $b} {
        lappend result [list $a $b]
      }
    }
  }
  return $result
}

# Free spans of every row, keyed by its y, clear of placed cells, macros
# with their clearance, and blockages. Each entry holds the orientation
# and site origin of the row.
proc spare_free_rows {} {
  set block     [ord::get_db_block]
  set dbu       [$block getDefUnits]
  set clearance [expr {round($::spare_macro_clearance * $dbu)}]

  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box  [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set grow [expr {max($grow, [$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows {}
  foreach row [$block getRows] {
    set box   [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        set spans [spare_cut $spans $x0 $x1]
      }
    }
    dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box dy] $spans]
  }
  return $rows
}

# The free spans of a row y as one sorted list, and the row's orientation
proc spare_row_spans {rows y} {
  set spans {}
  set orient ""
  foreach segment [dict get $rows $y] {
    lassign $segment orient origin height free
    lappend spans {*}$free
  }
  return [list $orient [lsort -integer -index 0 $spans]]
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------

# Makes and places the spare groups of the current level on its grid,
# before global placement. Each group is laid on three rows at the free
# place nearest its grid point, and is held FIRM and dont_touch.
proc insert_spares {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set level [$block getName]
  if {![dict exists $::spare_grids $level]} {
    error "insert_spares: no spare grid for $level"
  }
  if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]} {
    error "insert_spares: $level already holds spare cells"
  }
  set grid    [dict get $::spare_grids $level]
  set columns [dict get $grid columns]
  set lines   [dict get $grid rows]
  lassign [spare_area [dict get $grid area]] area_x0 area_y0 area_x1 area_y1
  set pitch_x [expr {double($area_x1 - $area_x0) / $columns}]
  set pitch_y [expr {double($area_y1 - $area_y0) / $lines}]

  # Masters and the clock
  set masters {}
  dict for {kind name} $::spare_masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "insert_spares: no cell $name"
    }
    dict set masters $kind $master
  }
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "insert_spares: $level has no clk net"
  }
  set clock [$clock_port getNet]

  # Footprint of a group
  set row_height [[dict get $masters flop] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width 0
  foreach line $::spare_layout {
    set line_width 0
    foreach member $line {
      set kind [lindex [split $member _] 0]
      incr line_width [[dict get $masters $kind] getWidth]
    }
    set width [expr {max($width, $line_width)}]
  }
  set height [expr {[llength $::spare_layout] * $row_height}]

  set rows  [spare_free_rows]
  set bases {}
  foreach y [lsort -integer [dict keys $rows]] {
    set stacked 1
    for {set line 1} {$line < [llength $::spare_layout]} {incr line} {
      set stacked [expr {$stacked && [dict exists $rows [expr {$y + $line * $row_height}]]}]
    }
    if {$stacked} {
      lappend bases $y
    }
  }

  set centres {}
  set groups  0
  set cells   0
  set ties    0
  for {set line_index 0} {$line_index < $lines} {incr line_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set target_x [expr {$area_x0 + ($column + 0.5) * $pitch_x}]
      set target_y [expr {$area_y0 + ($line_index + 0.5) * $pitch_y}]

      # Nearest free place, on the site grid of all three rows
      set best {}
      foreach y $bases {
        set spans {}
        set orients {}
        for {set line 0} {$line < [llength $::spare_layout]} {incr line} {
          lassign [spare_row_spans $rows [expr {$y + $line * $row_height}]] orient free
          lappend orients $orient
          set spans [expr {$line == 0 ? $free : [spare_overlap $spans $free]}]
        }
        foreach span $spans {
          lassign $span a b
          set a [expr {$site_width * int(ceil(double($a) / $site_width))}]
          if {$b - $a < $width} {
            continue
          }
          set x [expr {min(max($target_x - $width / 2.0, $a), $b - $width)}]
          set x [expr {$site_width * int(floor($x / $site_width))}]
          if {$x < $a} {
            incr x $site_width
          }
          if {$x + $width > $b} {
            continue
          }
          set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orients]
          }
        }
      }
      if {$best eq ""} {
        error [format "insert_spares: no free place for group %d near %.1f %.1f um" $groups \
          [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
      }
      lassign $best distance x y orients

      # Cells, row by row from the west edge of the place
      set prefix [format "spare_g%02d" $groups]
      set made {}
      for {set line 0} {$line < [llength $::spare_layout]} {incr line} {
        set cell_x $x
        set cell_y [expr {$y + $line * $row_height}]
        foreach member [lindex $::spare_layout $line] {
          set kind   [lindex [split $member _] 0]
          set master [dict get $masters $kind]
          set inst   [odb::dbInst_create $block $master ${prefix}_$member]
          $inst setOrient [lindex $orients $line]
          $inst setLocation $cell_x $cell_y
          $inst setPlacementStatus FIRM
          dict set made $member $inst
          incr cell_x [$master getWidth]
          incr cells
        }
        dict set rows $cell_y [lmap segment [dict get $rows $cell_y] {
          lassign $segment orient origin row_height_dbu free
          list $orient $origin $row_height_dbu [spare_cut $free $x [expr {$x + $width}]]
        }]
      }

      # Tie nets and the clock
      dict for {tie pins} $::spare_ties {
        lassign [split $tie _] kind index
        set net [odb::dbNet_create $block ${prefix}_[expr {$kind eq "tielo" ? "low" : "high"}]_$index]
        [[dict get $made $tie] findITerm [dict get $::spare_tie_ports $kind]] connect $net
        foreach pin $pins {
          lassign [split $pin /] member port
          set iterm [[dict get $made $member] findITerm $port]
          if {$iterm eq "NULL"} {
            error "insert_spares: no pin $port on [dict get $::spare_masters [lindex [split $member _] 0]]"
          }
          $iterm connect $net
        }
        incr ties
      }
      foreach pin $::spare_clock_pins {
        lassign [split $pin /] member port
        [[dict get $made $member] findITerm $port] connect $clock
      }

      lappend centres [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]]
      incr groups
    }
  }
  hold_spares

  # Farthest row site of the grid area from a group's centre, which bounds
  # the distance of every register placed later
  set farthest 0.0
  set step [expr {10 * $dbu}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$row_y < $area_y0 || $row_y > $area_y1} {
      continue
    }
    for {set site_x [$box xMin]} {$site_x <= [$box xMax]} {incr site_x $step} {
      set nearest 1e30
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($site_x - $cx, $row_y - $cy))}]
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }

  puts [format "spares: %d groups, %d cells (%d tie cells), pitch %.1f x %.1f um, largest register distance %.1f um at most (bound %.0f um)" \
    $groups $cells $ties [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {$farthest / $dbu}] $::spare_reach]
  return $groups
}

# -----------------------------------------------------------------------------
# Holding
# -----------------------------------------------------------------------------

# Sets every spare instance and net dont_touch, for a stage that reads a
# layout without the flags (a DEF) or has lifted them. Returns the number
# of instances.
proc hold_spares {} {
  set block [ord::get_db_block]
  set insts [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
  set nets  [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_*]
  if {[llength $insts]} {
    set_dont_touch [get_cells $insts]
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
  return [llength $insts]
}

# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------

# True if the net reaches the clk port through buffers and inverters only
proc spare_on_clock {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# Reads the spare groups of the current database. Returns a dict of the
# group numbers found and full, the centres of the full groups (database
# units), the counts of cells, tie cells and tied pins, the largest tie
# fanout and reach, and a list of faults by kind: cells, ties, outputs,
# clock, hold.
proc spare_census {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set reach [expr {$::spare_tie_reach * $dbu}]

  set members {}
  set strays  {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_([a-z0-9]+_[0-9]+)$} [$inst getName] -> group member]} {
      dict set members [scan $group %d] $member $inst
    } elseif {[string match spare_* [$inst getName]]} {
      lappend strays [$inst getName]
    }
  }

  set layout [concat {*}$::spare_layout]
  set faults [dict create cells {} ties {} outputs {} clock {} hold {}]
  foreach name $strays {
    dict lappend faults cells "$name belongs to no group"
  }
  set full    {}
  set centres {}
  set cells   0
  set ties    0
  set pins    0
  set widest  0
  set farthest 0
  dict for {group found} $members {
    set prefix [format "spare_g%02d" $group]
    set whole  1
    incr cells [dict size $found]

    # Cells
    foreach member $layout {
      set kind [lindex [split $member _] 0]
      if {![dict exists $found $member]} {
        dict lappend faults cells "${prefix}_$member is missing"
        set whole 0
      } elseif {[[[dict get $found $member] getMaster] getName] ne [dict get $::spare_masters $kind]} {
        dict lappend faults cells "${prefix}_$member is a [[[dict get $found $member] getMaster] getName]"
        set whole 0
      }
    }
    foreach member [dict keys $found] {
      if {$member ni $layout} {
        dict lappend faults cells "${prefix}_$member is no member of a group"
      }
    }

    # Tie cells and the pins they hold
    dict for {tie tied} $::spare_ties {
      if {![dict exists $found $tie]} {
        continue
      }
      incr ties
      set inst   [dict get $found $tie]
      set output [$inst findITerm [dict get $::spare_tie_ports [lindex [split $tie _] 0]]]
      set net    [$output getNet]
      if {$net eq "NULL"} {
        dict lappend faults ties "${prefix}_$tie drives nothing"
        set whole 0
        continue
      }
      if {![$net isDoNotTouch]} {
        dict lappend faults hold "[$net getName] is not dont_touch"
      }
      lassign [$inst getLocation] tie_x tie_y
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        set load [$iterm getInst]
        lappend loads "[string range [$load getName] [string length $prefix]+1 end]/[[$iterm getMTerm] getName]"
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $reach} {
          dict lappend faults ties [format "%s/%s is %.1f um from %s_%s" [$load getName] \
            [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}] $prefix $tie]
        }
      }
      incr pins [llength $loads]
      set widest [expr {max($widest, [llength $loads])}]
      if {[llength $loads] > $::spare_tie_pins} {
        dict lappend faults ties "${prefix}_$tie drives [llength $loads] pins"
      }
      if {[lsort $loads] ne [lsort $tied]} {
        dict lappend faults ties "${prefix}_$tie drives {[lsort $loads]}, not {[lsort $tied]}"
        set whole 0
      }
      if {[llength [$net getBTerms]]} {
        dict lappend faults ties "${prefix}_$tie drives a port"
      }
    }

    # Open outputs, clocked flip-flops, held cells
    dict for {member inst} $found {
      if {![$inst isDoNotTouch]} {
        dict lappend faults hold "[$inst getName] is not dont_touch"
      }
      if {![$inst isFixed]} {
        dict lappend faults hold "[$inst getName] is [$inst getPlacementStatus]"
      }
      if {[string match tie* $member]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" &&
            ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          dict lappend faults outputs "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
          set whole 0
        }
      }
    }
    foreach pin $::spare_clock_pins {
      lassign [split $pin /] member port
      if {[dict exists $found $member] && ![spare_on_clock [[[dict get $found $member] findITerm $port] getNet]]} {
        dict lappend faults clock "${prefix}_$pin is off the clock"
        set whole 0
      }
    }

    if {$whole} {
      lappend full $group
      set x0 Inf
      set y0 Inf
      set x1 -Inf
      set y1 -Inf
      foreach inst [dict values $found] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
  }

  return [dict create groups [dict keys $members] full $full centres $centres cells $cells ties $ties \
    pins $pins widest $widest farthest [expr {double($farthest) / $dbu}] faults $faults]
}

# Largest straight-line distance from a register's centre to the nearest
# of the centres, in um, and the register at it
proc spare_register_reach {registers centres} {
  set dbu      [[ord::get_db_block] getDefUnits]
  set farthest 0.0
  set worst    ""
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set worst    [$inst getName]
    }
  }
  return [list [expr {$farthest / $dbu}] $worst]
}
