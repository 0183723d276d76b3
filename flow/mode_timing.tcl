# Placed timing of one mode

# The flow's stages time the union of both modes. This reads a saved stage
# with one sign-off mode's constraints, at the slow corner with ideal clocks
# and placement wires, so that a placement can be compared mode by mode.
source flow/common.tcl
set stage $::env(MODE_TIMING_STAGE)
set mode $::env(MODE_TIMING_MODE)
read_db $build_dir/$stage.odb

# Read the mode's constraints and wire values
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report the worst setup slack and its endpoints
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set report $build_dir/${stage}_timing_$mode.rpt
set line [format "%s: %s slow setup WNS %.1f TNS %.1f ps, %d cells" \
  $stage $mode $setup $setup_tns [llength [get_cells *]]]
set handle [open $report w]
puts $handle $line
close $handle
puts $line
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
puts "$stage: $mode timing in $report"
