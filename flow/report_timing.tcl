source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# one mode at one corner in a session, with sign-off's constraints
lassign [split $::env(SCENE) _] mode corner
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
source $::env(FLOW_HOOKS)/timing_parasitics.tcl

set report $build_dir/reports/timing_$::env(SCENE).rpt
set figures [open $build_dir/reports/timing_$::env(SCENE).txt w]
puts $figures "setup_wns [format %.3f [sta::worst_slack -max]]"
puts $figures "setup_tns [format %.3f [sta::total_negative_slack -max]]"
puts $figures "setup_failing [sta::endpoint_violation_count max]"
puts $figures "hold_wns [format %.3f [sta::worst_slack -min]]"
puts $figures "hold_tns [format %.3f [sta::total_negative_slack -min]]"
puts $figures "hold_failing [sta::endpoint_violation_count min]"
close $figures

report_check_types -max_delay -min_delay -recovery -removal -format slack_only > $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $report
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency >> $report
