source flow/setup.tcl
open_stage_scenes post_cts
file mkdir $build_dir/global_route

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/global_route/congestion.rpt

# repairs on the routes' parasitics
estimate_parasitics -global_routing
report_check_types -max_delay -min_delay -format slack_only

# Estimates on the routes read faster than sign-off's extraction at its upper RC, so slew,
# load and setup keep margins here.
source $::env(FLOW_HOOKS)/repair_design.tcl
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# antennas on the routes, and the legal places of what the repairs added
repair_antennas $antenna_diode
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/global_route/congestion.rpt
check_placement -verbose
check_antennas -report_file $build_dir/global_route/antenna.rpt

estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_check_types -max_delay -min_delay -recovery -removal -scenes $scene -format slack_only
}
report_tns

write_guides $build_dir/global_route/route.guide
save_stage global_route
