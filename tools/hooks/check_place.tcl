# the placed design must be legal and the core supplies whole; the run record fails otherwise
source flow/setup.tcl
open_stage detail_place
check_run -last placement

# IOVDD and IOVSS join only by abutment of the pad cells' rails, which this check does not
# follow, so it covers the core supplies; the sign-off grid check takes the pad ring too
foreach net {VDD VSS} {
  check_power_grid -net $net
}
