# =============================================================================
# views.tcl : dsb_top abstract and timing view at one corner
# =============================================================================

read_db $::env(TOP_DIR)/7_route.odb
source flow/top/libraries.tcl
source flow/common/settings.tcl

# Without port drivers, whose delay would enter every arc of the view: the
# constraints' driving cells are skipped as they are read. One corner a
# session, since with several the fast view would take the slow
# clock-to-output. The scan enable is left free, so that the view holds the
# scan ports' arcs of shift as well as the functional ones.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/dsb_top.func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The corner's extraction, as sign-off makes it (extract.tcl)
set corner $::env(CORNER)
read_spef $::env(TOP_DIR)/extraction/$corner.spef

set views  $::env(TOP_DIR)/views
file mkdir $views

write_timing_model -library_name dsb_top_$corner $views/dsb_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dsb_top.lef
}
