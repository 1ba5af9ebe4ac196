# =============================================================================
# check_placed.tcl : placed level against constraints, macros and supplies
# =============================================================================

# Reads CHECK_DB with the SDC of one mode, CHECK_SDC, and exits 1 when an
# endpoint is unconstrained, a macro is illegal or a supply pin is open.
# Constraints that match nothing are caught from this run's log by the caller.

set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL  database                 $message"
  exit 1
}
source flow/common/libraries.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

set sdc    $::env(CHECK_SDC)
set report [file join $::env(CHECK_DIR) check_setup_[file rootname [file tail $sdc]].txt]
read_sdc $sdc
check_setup -verbose > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
verdict "constrained" [expr {$text eq ""}] "[file tail $sdc] [lindex [split $text "\n"] 0]"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] > 0}] "[llength $macros] macros"

foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  verdict "inside $name" $inside "at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"

  set status [$inst getPlacementStatus]
  verdict "fixed $name" [expr {$status in {FIRM LOCKED COVER}}] $status

  # Manufacturing grid of 5 nm
  set grid [expr {$dbu / 200}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict "grid $name" $on_grid "origin on the 5 nm grid"

  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
                     || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    verdict "apart $name" $apart "from [$other getName]"
  }

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    verdict "supply $name" [expr {$net ne "NULL"}] "$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
  }
}

# -----------------------------------------------------------------------------
# Placement and supplies
# -----------------------------------------------------------------------------

verdict placement [expr {![catch {check_placement} message]}] [expr {[info exists message] ? $message : ""}]

foreach net {VDD VSS} {
  verdict "grid $net" [expr {![catch {check_power_grid -net $net} message]}] $message
}

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
verdict supply_pins [expr {$open == 0}] "$open cell supply pins on no net"

if {$failures > 0} {
  puts "PLACED CHECK FAIL ($failures)"
  exit 1
}
puts "PLACED CHECK PASS"
