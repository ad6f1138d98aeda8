# repair on extracted wires, routed again after each round
# The routed repair mends only nets past a limit, so the limit of slew is set below the kit's,
# by the margin that the earlier repairs keep.
set_max_transition $routed_max_transition [current_design]
source $::env(FLOW_HOOKS)/repair_design.tcl
# One round only: after an undone round, the rounds of few cells that follow stopped laypnr
# 0.25.0 with an internal error (LPN-0009, panic in buf/sites.rs) on this design.
repair_routed_timing -rounds 1 -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options] \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -top_routing_layer $route_top_layer]
