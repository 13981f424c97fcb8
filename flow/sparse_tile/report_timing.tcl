# ---------------------------------------------------------------------------
# report_timing.tcl   Setup and hold of a placed stage in one mode
# ---------------------------------------------------------------------------
source $::env(FLOW_COMMON)/load.tcl

estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set channel [open $report w]
puts $channel "mode $::env(TIMING_MODE), [file tail $::env(STAGE_IN)]"
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
