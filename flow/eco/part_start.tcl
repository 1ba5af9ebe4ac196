# =============================================================================
# part_start.tcl : release 1.1's routed partition as a start database
# =============================================================================
#
# Sign-off's frozen check of the partition compares the final layout with
# release 1.1's. Its start is release 1.1's routed partition, rebuilt from
# that release's commit, read from its DEF and written as a database in the
# format that sign-off's own reader takes (the router's database is of a newer
# revision). Nothing in the layout is changed on the way.

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

read_def $::env(START_DEF)

# A count to compare with the DEF's, so that a short read fails the step
set block [ord::get_db_block]
puts "start database: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"
write_db $::env(START_DB)
