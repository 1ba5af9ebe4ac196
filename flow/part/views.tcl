# =============================================================================
# views.tcl : partition abstract and timing view at one corner
# =============================================================================

read_db $::env(PART_DIR)/final.odb
source flow/common/libraries.tcl
source flow/common/settings.tcl

# Without port drivers, whose delay would enter every arc of the view. One
# corner a session, since with several the fast view would take the slow
# clock-to-output. The scan enable is left free, so that the view holds the
# scan ports' arcs of shift as well as the functional ones.
set abstract_views 1
set ::clock_tree_built 1
read_sdc constraints/dsb_part.func.sdc
unset_case_analysis [get_ports scan_en]

# The corner's extraction, as sign-off makes it (extract.tcl)
read_spef $::env(PART_DIR)/extraction/$corner.spef

set views $::env(PART_DIR)/views
file mkdir $views

write_timing_model -library_name dsb_part_$corner $views/dsb_part_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dsb_part.lef
}
