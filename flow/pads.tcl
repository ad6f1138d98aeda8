set pad_offset [expr {$io_sealring_offset + $io_bondpad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# pads spread evenly within each segment of a side, in the listed order
set placed_pads {}
foreach side {south east north west} {
  set row IO_[string toupper $side]
  if {$side in {south north}} {
    set origin $core_x
  } else {
    set origin $core_y
  }
  foreach segment $pad_segments($side) {
    lassign $segment from to names
    set pitch [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "pad $name is not in the netlist"
      }
      set pad_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {$pitch < $pad_width + 1.0} {
        error "pads of segment $from to $to on the $side side leave no room for a filler"
      }
      set centre [expr {$origin + $from + ($index + 0.5) * $pitch}]
      place_pad -row $row -location [expr {round($centre - $pad_width / 2)}] $name
      lappend placed_pads $name
      incr index
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $placed_pads} {
    error "pad [$inst getName] has no place on a side"
  }
}

place_corners $io_corner

# the supply pads break the kit's rules where they touch another pad, so every gap gets a filler
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

place_bondpad -bond $io_bondpad -offset [list 5.0 [expr {-$io_bondpad_size}]] u_pad_*
remove_io_rows
