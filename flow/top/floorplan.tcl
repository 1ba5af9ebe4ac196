# =============================================================================
# floorplan.tcl : dsb_top outline, partitions, macros, keep-outs and pins
# =============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PART_LEF)

source flow/top/libraries.tcl
source flow/common/settings.tcl

read_verilog $::env(TOP_NETLIST)
link_design dsb_top
read_sdc constraints/dsb_top.func.sdc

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

proc snap_up {value step} {
  return [expr {(($value + $step - 1) / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {($value / $step) * $step}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Sizes in database units, from the partition abstract, the macro and the site
set partition_master  [$db findMaster dsb_part]
set ram_master        [$db findMaster $ram]
set site              [[$db findMaster sg13g2_inv_1] getSite]
set part_w            [$partition_master getWidth]
set part_h            [$partition_master getHeight]
set ram_w             [$ram_master getWidth]
set ram_h             [$ram_master getHeight]
set site_w            [$site getWidth]
set row_h             [$site getHeight]

set ring_margin       [dbu 50.0]
set channel_width     [dbu 40.0]
set spine_height      [dbu 310.0]
set band_height       [dbu 60.0]
set ram_halo          [dbu 10.0]

# The east column is mirrored, so its east edge goes on the site grid, and
# it is rounded down to keep the channel within its width.
set core_x0           [snap_up $ring_margin $site_w]
set core_y0           [snap_up $ring_margin $row_h]
set west_x            $core_x0
set core_x1           [snap_down [expr {$west_x + 2 * $part_w + $channel_width}] $site_w]
set east_x            [expr {$core_x1 - $part_w}]
set south_y           $core_y0
set spine_y0          [snap_up [expr {$south_y + $part_h}] $row_h]
set spine_y1          [expr {$spine_y0 + [snap_down $spine_height $row_h]}]
set north_y           $spine_y1
set core_y1           [snap_up [expr {$north_y + $part_h}] $row_h]
set die_x1            [expr {$core_x1 + $core_x0}]
set die_y1            [expr {$core_y1 + $core_y0}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 [microns $die_x1] [microns $die_y1]] \
  -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]

source flow/common/tracks.tcl

set_routing_layers -signal Metal1-TopMetal1

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Each partition's pins and clock pin lie on its north edge at the east end,
# so these orientations turn every pin group to the spine at the die centre.
set partition_plan {
  u_part0  west  south  R0
  u_part1  east  south  MY
  u_part2  west  north  MX
  u_part3  east  north  R180
}

set partitions [get_cells -filter "ref_name == dsb_part" *]
if {[llength $partitions] != 4} {
  error "dsb_top holds [llength $partitions] partitions, not 4"
}

foreach cell $partitions {
  set name [get_full_name $cell]
  set index [lsearch -exact $partition_plan $name]
  if {$index < 0} {
    error "partition $name has no place in the plan"
  }
  lassign [lrange $partition_plan $index+1 $index+3] column row orientation
  set x [set ${column}_x]
  set y [set ${row}_y]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# The channels follow the partitions as placed.
set south_west        [[$block findInst u_part0] getBBox]
set south_east        [[$block findInst u_part1] getBBox]
set north_west        [[$block findInst u_part2] getBBox]
set north_east        [[$block findInst u_part3] getBBox]
set channel_x0        [$south_west xMax]
set channel_x1        [$south_east xMin]
set spine_y0          [snap_up [$south_west yMax] $row_h]
set spine_y1          [$north_west yMin]
if {$channel_x1 - $channel_x0 > $channel_width} {
  error "channel of [microns [expr {$channel_x1 - $channel_x0}]] um is wider than [microns $channel_width] um"
}

# -----------------------------------------------------------------------------
# Least-squares macros
# -----------------------------------------------------------------------------

# No macro stands between the partitions' pin corners, which span the middle
# of the spine, since over a macro only TopMetal1 runs north and south: with
# the three macros in one row about the centre line, the nets between the
# two bands overflowed global routing over the whole row. The gain table
# lies across the middle of the spine's west end, pins south. The two sums
# tables stand one above the other at its east end, beyond the east
# partitions' pins, each a halo from a partition's edge and their pins
# facing the band between them, where their logic sits.
set ram_y             [expr {$spine_y0 + [snap_down [expr {($spine_y1 - $spine_y0 - $ram_h) / 2}] $row_h]}]
set ram_east_x         [expr {$core_x1 - $ram_halo - $ram_w}]
set ram_plan [list \
  gain  [expr {$core_x0 + $ram_halo}] $ram_y                                R0 \
  sums0 $ram_east_x                  [expr {$spine_y0 + $ram_halo}]          MX \
  sums1 $ram_east_x                  [expr {$spine_y1 - $ram_halo - $ram_h}] R0]
foreach {role x y orientation} $ram_plan {
  set cell [get_cells -filter "ref_name == $ram" *${role}*]
  if {[llength $cell] != 1} {
    error "[llength $cell] macros match the role $role"
  }
  set inst [$block findInst [get_full_name $cell]]
  place_macro -macro_name [get_full_name $cell] -location [list [microns $x] [microns $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
  set ram_box($role)  [$inst getBBox]
}

# The pin corners' extent, from the partitions' signal pins
set pins_x0           $core_x1
set pins_x1           $core_x0
foreach cell $partitions {
  foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pins_x0 [expr {min($pins_x0, [[$iterm getBBox] xMin])}]
      set pins_x1 [expr {max($pins_x1, [[$iterm getBBox] xMax])}]
    }
  }
}
if {[$ram_box(gain) xMax] + $ram_halo > $pins_x0 || [$ram_box(sums0) xMin] - $ram_halo < $pins_x1} {
  error "a macro stands between the pin corners, [microns $pins_x0] to [microns $pins_x1] um"
}
set band_gain         [expr {min($ram_y - $spine_y0, $spine_y1 - $ram_y - $ram_h)}]
set band_sums         [expr {[$ram_box(sums1) yMin] - [$ram_box(sums0) yMax]}]
if {$band_gain < $band_height || $band_sums < $band_height} {
  error "logic bands of [microns $band_gain] and [microns $band_sums] um are below [microns $band_height] um"
}
puts "pin corners [microns $pins_x0] to [microns $pins_x1] um, sums band [microns $band_sums] um"
puts "spine [microns $spine_y0] to [microns $spine_y1] um, channel [microns $channel_x0] to [microns $channel_x1] um"

# -----------------------------------------------------------------------------
# Rows and keep-outs
# -----------------------------------------------------------------------------

cut_rows

foreach cell $partitions {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# North of the spine the gap between the partitions carries only straps.
create_blockage -region [list [microns [$north_west xMax]] [microns $spine_y1] [microns [$north_east xMin]] [microns $core_y1]]

# South of it the channel carries the clock, reset and test nets from their
# pins to the spine. Logic placed there would crowd its few vertical tracks,
# so only the port buffers at the foot and repeaters on the long nets stand
# in it.
set port_pocket       [dbu 40.0]
create_blockage -soft -region [list [microns $channel_x0] [microns [expr {$core_y0 + $port_pocket}]] \
  [microns $channel_x1] [microns $spine_y0]]

foreach cell [get_cells -filter "ref_name == $ram" *] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  create_blockage -region [list \
    [microns [expr {max([$box xMin] - $ram_halo, $core_x0)}]] [microns [expr {[$box yMin] - $ram_halo}]] \
    [microns [expr {min([$box xMax] + $ram_halo, $core_x1)}]] [microns [expr {[$box yMax] + $ram_halo}]]]
}


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [get_ports s_axis_*] -region left:[microns $spine_y0]-[microns $spine_y1]
set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:[microns $spine_y0]-[microns $spine_y1]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_en test_mode scan_in* scan_out*}] \
  -region bottom:[microns $channel_x0]-[microns $channel_x1]

# Two tracks between pins: at one, the router's Metal3 landings on the
# channel's south pins broke their spacing.
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

write_db $::env(TOP_DIR)/1_floorplan.odb
