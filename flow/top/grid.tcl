# =============================================================================
# grid.tcl : dsb_top supply ring, straps, macro grids and taps
# =============================================================================

read_db $::env(TOP_DIR)/2_scan.odb
set_thread_count $::env(THREADS)

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set ram      RM_IHPSG13_1P_64x64_c2_bm_bist

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Channel and spine, from the partitions as placed
set core          [$block getCoreArea]
set core_x0       [$core xMin]
set core_y0       [$core yMin]
set south_west    [[$block findInst u_part0] getBBox]
set south_east    [[$block findInst u_part1] getBBox]
set north_west    [[$block findInst u_part2] getBBox]
set channel_x0    [$south_west xMax]
set channel_x1    [$south_east xMin]
set spine_y0      [$south_west yMax]
set spine_y1      [$north_west yMin]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Ring and straps
# -----------------------------------------------------------------------------

set ring_width        10.0
set ring_space        5.0
set ring_offset       10.0
set rail_width        0.44
set strap_tm1_width   4.0
set strap_tm2_width   10.0
set strap_tm2_pitch   60.0
set strap_m5_width    2.0
set strap_m5_pitch    16.0

# A pair of TopMetal1 straps at the quarter points of the channel, and the
# same pitch along the spine.
set strap_tm1_pitch   [microns [expr {$channel_x1 - $channel_x0}]]
set strap_tm1_offset  [format %.3f [expr {fmod([microns $channel_x0] + $strap_tm1_pitch / 4 - $strap_tm1_width / 2 \
                                            - [microns $core_x0], $strap_tm1_pitch)}]]

# A pair of TopMetal2 straps about the spine's centre line, which keeps the
# straps clear of the spine's edges.
set spine_centre      [microns [expr {($spine_y0 + $spine_y1) / 2}]]
set strap_tm2_offset  [format %.3f [expr {fmod($spine_centre - $strap_tm2_pitch / 4 - $strap_tm2_width / 2 \
                                            - [microns $core_y0], $strap_tm2_pitch)}]]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_space -core_offsets $ring_offset
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset \
  -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch -offset $strap_tm2_offset \
  -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The memories' supply pins run upright on Metal4.
define_pdn_grid -name least_squares -macro -cells $ram
add_pdn_stripe -grid least_squares -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid least_squares -layers {Metal4 Metal5}
add_pdn_connect -grid least_squares -layers {Metal5 TopMetal1}

# The partitions' supply pins are their TopMetal1 straps.
define_pdn_grid -name partition -macro -cells dsb_part
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

# Three taps a net on each of the north and south ring sides: over the ring's
# west and east sides, and over the channel strap of that net.
proc supply_boxes {net layer type} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne $type} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq $layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

set taps_file [open $::env(TOP_DIR)/taps.txt w]
set tap_half  [expr {[dbu $ring_width] / 2}]
foreach net {VDD VSS} {
  set sides   [supply_boxes $net TopMetal1 RING]
  set columns {}
  foreach box $sides {
    lappend columns [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  }
  set columns [lsort -integer -unique $columns]
  set tap_columns [list [lindex $columns 0] [lindex $columns end]]
  foreach box [supply_boxes $net TopMetal1 STRIPE] {
    lassign $box x0 y0 x1 y1
    if {$x0 >= $channel_x0 && $x1 <= $channel_x1 && $y0 < $spine_y0} {
      lappend tap_columns [expr {($x0 + $x1) / 2}]
      break
    }
  }
  set tap_columns [lsort -integer $tap_columns]
  if {[llength $tap_columns] != 3} {
    error "$net has [llength $tap_columns] tap columns, not 3"
  }

  set points {}
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  foreach box [supply_boxes $net TopMetal2 RING] {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach x $tap_columns {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [[$db getTech] findLayer TopMetal2] \
        [expr {$x - $tap_half}] [expr {$y - $tap_half}] [expr {$x + $tap_half}] [expr {$y + $tap_half}]
      $pin setPlacementStatus FIRM
      lappend points [format {["TopMetal2", %s, %s]} [microns $x] [microns $y]]
    }
  }
  puts $taps_file "sources.$net = \[[join $points {, }]\]"
}
close $taps_file

write_db $::env(TOP_DIR)/3_grid.odb
