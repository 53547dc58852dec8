# ----------------------------------------------------------------------------
# report.tcl
# Timing of one mode after detailed placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
set mode $::env(MODE)
load_design $flow_dir/dplace.odb $mode

estimate_parasitics -placement

file mkdir $flow_dir/reports
set report $flow_dir/reports/$mode.timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.paths
report_check_types -max_delay -recovery -clock_gating_setup -violators > $report.violators

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set line [format "mode %-5s  wns %8.3f ns  tns %10.3f ns" $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
puts $line
set out [open $report w]
puts $out $line
close $out
