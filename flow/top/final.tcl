# =============================================================================
# final.tcl : dsb_top netlist, DEF and GDS merged with the partition
# =============================================================================

read_db $::env(TOP_DIR)/7_route.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

# Verilog allows no net and instance of one name, and extraction then
# loses the net's pins.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share an instance's name, such as [lindex $clashes 0]"
}

# -----------------------------------------------------------------------------
# Netlist and DEF
# -----------------------------------------------------------------------------

write_verilog $::env(TOP_DIR)/final.v
write_def     $::env(TOP_DIR)/final.def

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The partition's layout joins the merge once it is written; until then its
# cell stays empty in the GDS. The memories' own GDS holds some bit-cell
# frame cells without shapes.
set cells [list \
  $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $::env(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds]
set empty {^RM_IHPSG13_1P_BITKIT_16x2_}
if {[file exists $::env(PART_GDS)]} {
  lappend cells $::env(PART_GDS)
} else {
  append empty {|^dsb_part$}
  puts "final: no partition GDS at $::env(PART_GDS), dsb_part stays empty"
}

write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -cells $cells -allow_empty $empty $::env(TOP_DIR)/final.gds
