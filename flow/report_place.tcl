source flow/setup.tcl
open_stage detail_place
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# utilization as the plan counts it: cells and macros without fill over the core less the keep-out
set core_box [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
lassign $keepout lx ly ux uy
set keepout_area [expr {($ux - $lx) * ($uy - $ly)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isFiller]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set plan_utilization [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set core_utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set report [open $build_dir/reports/place.rpt w]
foreach {label value} [list \
    "worst setup slack (ns)" [format %.3f [sta::worst_slack -max]] \
    "total negative slack (ns)" [format %.3f [sta::total_negative_slack -max]] \
    "failing setup endpoints" [sta::endpoint_violation_count max] \
    "standard cells" $cells \
    "cell area (um2)" [format %.0f $cell_area] \
    "macro area (um2)" [format %.0f $macro_area] \
    "core area (um2)" [format %.0f $core_area] \
    "utilization, plan" [format %.1f%% $plan_utilization] \
    "utilization, whole core" [format %.1f%% $core_utilization]] {
  puts $report [format "%-28s %s" $label $value]
}
close $report
report_design_area >> $build_dir/reports/place.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $build_dir/reports/place.rpt

report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -group_path_count 3
