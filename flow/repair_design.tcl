source flow/setup.tcl
open_stage stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design

save_stage repair_design
