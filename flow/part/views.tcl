# =============================================================================
# views.tcl : partition abstract and timing view at one corner
# =============================================================================

read_db $::env(PART_DIR)/4_place.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl

# Without port drivers, whose delay would enter every arc of the view. One
# corner a session, since with several the fast view would take the slow
# clock-to-output.
set abstract_views 1
read_sdc constraints/dsb_part.func.sdc
estimate_parasitics -placement

set views $::env(PART_DIR)/views
file mkdir $views
write_timing_model -library_name dsb_part_$corner $views/dsb_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dsb_part.lef
}
