source flow/setup.tcl
open_stage repair_design

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
check_placement -verbose
global_connect

save_stage detail_place
