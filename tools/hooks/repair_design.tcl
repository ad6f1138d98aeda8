# options of repair_design beside the common ones
# test_mode is under case analysis in every mode, and its net reaches the vector clock gates at
# the clock pad and the scan muxes at the vector pads. Without -case_ports the repair leaves
# such nets unbuffered.
set repair_design_options [list -case_ports]
