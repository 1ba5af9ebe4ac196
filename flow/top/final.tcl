# =============================================================================
# final.tcl : dsb_top GDS merged with the partition and memories
# =============================================================================

read_db $::env(TOP_DIR)/7_route.odb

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
