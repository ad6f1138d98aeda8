source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# three clusters on a 1200 um die, the east unit's budget taking both east ones
set spare_clusters {spare_west spare_east_0 spare_east_1}
set spare_distance 300.0
set spare_units {
  west {u_core.u_west.*} 1
  east {u_core.u_east.*} 2
}

# make_defs.py ties the revision pairs for its own code, whatever the chip's revision is
set revision_code 0x0201
