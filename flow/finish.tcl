source flow/setup.tcl
open_stage spare_reach 0
set block [ord::get_db_block]
set pnr_dir $build_dir/pnr
file mkdir $pnr_dir

# plain fill cells only: decap cells break Metal1 spacing beside the rails
filler_placement $filler_cells
global_connect
check_placement -verbose

# router's rules, antennas and opens on the final wires
drt::check_drc -output_file $pnr_dir/drc.rpt
set drc_file [open $pnr_dir/drc.rpt]
set router_violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $pnr_dir/antenna.rpt]
source $::env(FLOW_HOOKS)/wiring_check.tcl

# utilization as the plan counts it, without fill
set core_box [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core_box dx]] * [ord::dbu_to_microns [$core_box dy]]}]
lassign $keepout lx ly ux uy
set keepout_area [expr {($ux - $lx) * ($uy - $ly)}]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isFiller]} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
  }
}

set report [open $pnr_dir/checks.rpt w]
foreach {label value} [list \
    "router violations" $router_violations \
    "antenna violations" $antenna_violations \
    "wiring faults" $wiring_faults \
    "standard cells" $cells \
    "utilization, plan" [format %.1f%% [expr {100 * $area / ($core_area - $keepout_area)}]] \
    "utilization, whole core" [format %.1f%% [expr {100 * $area / $core_area}]]] {
  puts $report [format "%-28s %s" $label $value]
}
close $report

write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
