# =============================================================================
# floorplan.tcl : partition outline, memories, pins and routing layers
# =============================================================================

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

source flow/common/libraries.tcl
source flow/common/settings.tcl

read_verilog $::env(PART_NETLIST)
link_design dsb_part
read_sdc constraints/dsb_part.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Sized from the first synthesis at SLOTS = 6: 468,000 um2 of cells, 82,000
# more for the scan flip-flops and 159,000 of memories take 52% of a
# 1648.80 x 824.04 um core, long side west to east at 2:1. A whole number of
# sites and rows, inside a margin of ten sites and one row.
set die_width  1658.40
set die_height  831.60
set margin_x      4.80
set margin_y      3.78

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

source flow/common/tracks.tcl

# Signals route on Metal2 to Metal5. Metal1 carries the rails and the cells'
# own wiring, and TopMetal1 the partition's supply straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# -----------------------------------------------------------------------------
# Snapshot memories
# -----------------------------------------------------------------------------

# Side by side on the south edge, flush with the core, towards the east end
# where the interface pins are. Mirrored about the x axis, so that their pin
# edge faces north to the logic.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

# The memories' pins lie on a 5 nm grid that no track pitch meets, so the
# placer's own alignment would only move them off the core edge (-exact).
set core      [$block getCoreArea]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_low  [expr {[$core yMin] / double($dbu)}]
set macro_gap 10.08
set x         $core_east
foreach name [lreverse $macros] {
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  set x     [expr {$x - $width}]
  place_macro -macro_name $name -location [list $x $core_low] -orientation MX -exact
  set x     [expr {$x - $macro_gap}]
}

# Keep-out around each memory, wider than the gap between them, so that no
# row is left in the gap.
set macro_halo 15.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every pin is on the north edge, which faces the top's spine, near the east
# end, which lies at the die's centre when the partition sits at R0. The
# clock pin takes the corner, with reset and test pins beside it. Insets
# count from the east end.
set pin_layers    {Metal2 Metal4}
set clock_inset   20.0
set test_insets   {30.0 90.0}
set signal_insets {90.0 850.0}

place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width - $clock_inset}] $die_height] \
  -force_to_die_boundary

set test_pins {}
foreach port [get_ports {rst_n scan_en test_mode scan_in* scan_out*}] {
  lappend test_pins [get_full_name $port]
}
lassign $test_insets near far
set_io_pin_constraint -pin_names $test_pins -region top:[expr {$die_width - $far}]-[expr {$die_width - $near}]

set signal_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ne "clk" && $name ni $test_pins} {
    lappend signal_pins $name
  }
}
lassign $signal_insets near far
set_io_pin_constraint -pin_names $signal_pins -region top:[expr {$die_width - $far}]-[expr {$die_width - $near}]

place_pins -ver_layers $pin_layers -hor_layers Metal3

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

foreach name $macros {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts [format "macro %-40s %-4s %8.2f %8.2f %8.2f %8.2f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $::env(PART_DIR)/1_floorplan.odb
