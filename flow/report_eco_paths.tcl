source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# worst paths through the spare cells that a change uses, one mode at one corner in a session,
# on the flow's extraction or on sign-off's parasitics (ECO_SPEF)
lassign [split $::env(SCENE) _] mode corner
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
if {$::env(ECO_PATHS_TAG) ne "" && (![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)])} {
  error "no parasitics of the sign-off run for $::env(SCENE)"
}
if {$::env(ECO_PATHS_TAG) ne ""} {
  read_spef $::env(ECO_SPEF)
  set source "sign-off parasitics $::env(ECO_SPEF)"
} else {
  source $::env(FLOW_HOOKS)/timing_parasitics.tcl
  set source "the flow's extraction"
}

# the spares that the change list names
set used {}
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  regsub {#.*} $line {} line
  foreach spec [lrange $line 1 end] {
    set name [string range $spec 0 [expr {[string last / $spec] - 1}]]
    if {[string match u_core.spare_* $name]} {
      lappend used $name
    }
  }
}
close $changes
set cells [get_cells [lsort -unique $used]]

set path_type [expr {$corner eq "slow" ? "max" : "min"}]
set report_file $build_dir/reports/eco_paths_$::env(SCENE)$::env(ECO_PATHS_TAG).rpt
set report [open $report_file w]
puts $report "scene $::env(SCENE), $source, [llength $cells] spare cells of the change"
close $report
report_checks -path_delay $path_type -through $cells -group_path_count 40 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $report_file
report_checks -path_delay $path_type -to $cells -group_path_count 40 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -format end >> $report_file
report_checks -path_delay $path_type -through $cells -fields {cap slew fanout} >> $report_file
