source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# worst paths through the cells that an ECO added, one mode at one corner in a session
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

set added [get_cells "$::env(ECO_NAME)_* [join $::env(ECO_REGISTERS)]"]
set path_type [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $build_dir/reports/eco_paths_$::env(SCENE).rpt w]
puts $report "cells added by the ECO: [llength $added]"
close $report
report_checks -path_delay $path_type -through $added -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $build_dir/reports/eco_paths_$::env(SCENE).rpt
report_checks -path_delay $path_type -through $added -fields {cap slew fanout} \
  >> $build_dir/reports/eco_paths_$::env(SCENE).rpt
