# the placed design must be legal and every supply net whole; the run record fails otherwise
source flow/setup.tcl
open_stage detail_place
check_run -last {placement power_grid}
