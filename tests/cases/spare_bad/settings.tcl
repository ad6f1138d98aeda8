source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# three clusters on a 1200 um die, the east unit's budget taking both east ones
set spare_clusters {spare_west spare_east_0 spare_east_1}
set spare_distance 300.0
set spare_units {
  west {u_core.u_west.*} 1
  east {u_core.u_east.*} 2
}
