source flow/setup.tcl
open_stage_scenes cts

# port budgets now count from the tree
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
estimate_parasitics -placement
report_check_types -max_delay -min_delay -format slack_only

source $::env(FLOW_HOOKS)/repair_design.tcl
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_check_types -max_delay -min_delay -recovery -removal -scenes $scene -format slack_only
}
report_clock_latency

save_stage post_cts
