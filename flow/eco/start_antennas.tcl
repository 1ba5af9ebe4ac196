# =============================================================================
# start_antennas.tcl : antenna check of the ECO's start, for the closing stage
# =============================================================================

# The flow's antenna check finds one net of release 1.1's routed top over
# its ratio (_00191_), which sign-off's antenna check passes. The closing
# stage repairs only the violations that the start does not have.

read_db $::env(ECO_START)
file mkdir $::env(ECO_DIR)/reports
set count [check_antennas -report_file $::env(ECO_DIR)/reports/start_antennas.rpt]
set file [open $::env(ECO_DIR)/reports/start_antennas.count w]
puts $file $count
close $file
puts "start: $count antenna violations"
