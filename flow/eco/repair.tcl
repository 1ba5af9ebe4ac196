# =============================================================================
# repair.tcl : timing repair of the routed patch on extracted wires
# =============================================================================

read_db $::env(ECO_DIR)/8_route.odb
source flow/top/libraries.tcl
source flow/common/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/dsb_top.func.sdc
set_propagated_clock [all_clocks]
source flow/top/routing.tcl
source flow/eco/common.tcl

set block   [ord::get_db_block]
set reports $::env(ECO_DIR)/reports

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

record_start
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------

# The patch's wires load the long nets that they pass, and the pilot
# selection's path lost about 0.2 ns to them. Sizing alone wins that back,
# and a resized start cell keeps its place (see legalize). The margins are the start's own slack at
# this point of the flow, so paths that the patch did not touch are left
# as they were.
repair_timing -setup -sequence size -setup_margin $::env(ECO_SETUP_MARGIN)
keep_resized_in_place

# Slew and capacitance on the extracted wires, with the start's cells held:
# sign-off found the gain memory's write data and a new clock gate's enable
# over their slew limits after the route, which the estimates had not shown.
# Sign-off still reads one write-data pin at 0.63 ns against 0.595 ns,
# after a repair to 20% and to 35% below the limit alike.
hold_start
repair_design -slew_margin 35 -cap_margin 20
release_start

# The new logic's own late paths get every kind of repair, with the start's
# cells held. Sign-off read the row lookup's path, whose long wires carry
# slews near 0.6 ns, 0.85 ns later than this session does, where the start's
# worst paths differ by 0.27 ns. The patched registers' clock pins get that
# difference as extra setup uncertainty for this pass, so that only paths
# into them are repaired further.
source $::env(ECO_PATCH)
set patched {}
foreach name [concat $eco_new_registers [dict keys [dict create {*}$eco_disconnects]]] {
  set pin [get_pins -quiet "[string map {\\ {} [ \\[ ] \\]} $name]/CLK"]
  if {[llength $pin] > 0} {
    lappend patched $pin
  }
}
set uncertainty [expr {0.26 + $::env(ECO_PATCH_UNCERTAINTY)}]
set_clock_uncertainty -setup $uncertainty $patched
puts "repair: [llength $patched] patched registers timed with $uncertainty ns of setup uncertainty"
hold_start
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
release_start
read_sdc constraints/dsb_top.func.sdc

# Hold with the test ports' case analysis lifted, as in the flow, so that
# the new flip-flops' scan paths are repaired too. Sign-off read the new
# row flags' clock 0.145 ns earlier than this session does, and the hold
# slack of the chain's new link into the start 0.23 ns below this
# session's, so the patched registers get 0.25 ns more hold uncertainty.
# The start's cells are not held here: a held register takes no hold
# buffer at its own pin.
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_uncertainty -hold [expr {0.05 + $::env(ECO_PATCH_HOLD_UNCERTAINTY)}] $patched
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
read_sdc constraints/dsb_top.func.sdc

legalize
global_route -end_incremental
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "repair: [clear_changed_wires $reports/repair_touched_nets.txt] nets to route again"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(ECO_DIR)/9_repair.odb
