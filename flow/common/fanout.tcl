# =============================================================================
# fanout.tcl : buffer trees of ports with a large fanout
# =============================================================================

# The output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Takes out the buffers and inverters that timing repair strung behind a
# port, and puts each load back on the port's net, or on one inverter of it
# where the chain had inverted it. A port buffer stays. Returns the names of
# the bare nets, on which the tree builder then builds trees.
proc strip_port_tree {port} {
  set block  [ord::get_db_block]
  set root   [[$block findBTerm $port] getNet]
  set loads  {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match input* [[lindex $loads 0] getName]]} {
    set root [output_net [lindex $loads 0]]
  }
  return [strip_net_tree $root $port]
}

# The same for the tree behind a driven net, which gives its name to new
# nets and cells
proc strip_net_tree {root name} {
  set block [ord::get_db_block]

  # Chain cells and the loads behind them, each with its parity
  set cells {}
  set nets  {}
  set sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        set next [output_net $inst]
        if {[llength [$next getBTerms]]} {
          error "strip_net_tree: [$next getName] behind $name reaches a port"
        }
        lappend cells $inst
        lappend nets  $next
        lappend queue [list $next [expr {$parity ^ ($kind eq "inv")}]]
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }

  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # One inverter beside the root's driver for the inverted loads
  set inverted NULL
  if {[lsearch -index 1 $sinks 1] >= 0} {
    set inverted [odb::dbNet_create $block "${name}_inverted"]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] "${name}_inverter"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted
    set driver {}
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      $inverter setLocation {*}[$driver getLocation]
    } else {
      set box [[$block findBTerm $name] getBBox]
      $inverter setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - [[$inverter getMaster] getHeight]}]
    }
    $inverter setPlacementStatus PLACED
  }

  foreach sink $sinks {
    lassign $sink iterm parity
    $iterm disconnect
    $iterm connect [expr {$parity ? $inverted : $root}]
  }
  set roots [list [$root getName]]
  if {$inverted ne "NULL"} {
    lappend roots [$inverted getName]
  }
  puts "$name: [llength $cells] chain cells out, [llength $sinks] loads on [llength $roots] nets"
  return $roots
}

# The net at the root of a tree: a port's net, or a net by name
proc tree_root {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "tree_root: no port or net $name"
  }
  return $net
}

# Buffers and inverters of the tree behind a port or net
proc port_tree {port} {
  set level [list [tree_root $port]]
  set cells {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend cells $inst
          lappend next [output_net $inst]
        }
      }
    }
    set level $next
  }
  return $cells
}

# Keeps later repairs off the tree behind a port
proc hold_port_tree {port} {
  foreach inst [port_tree $port] {
    $inst setDoNotTouch 1
    [output_net $inst] setDoNotTouch 1
  }
}

# Depth and widest fanout of the buffer tree behind a port
proc report_port_tree {port} {
  set level [list [tree_root $port]]
  set depth 0
  set widest 0
  set sinks 0
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  puts [format "tree %-10s %5d loads, %2d levels of buffers, fanout at most %d" $port $sinks $depth $widest]
}
