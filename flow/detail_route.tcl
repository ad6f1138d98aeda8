source flow/setup.tcl
open_stage_scenes global_route
file mkdir $build_dir/detail_route

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
detailed_route -output_drc $build_dir/detail_route/drc.rpt -top_routing_layer $route_top_layer -verbose 1

source $::env(FLOW_HOOKS)/routed_repair.tcl

save_stage detail_route
