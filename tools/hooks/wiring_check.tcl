# opens, dead ends and rings in the routed metal
set wiring_faults [check_wiring]
