# pad flops and the load clock's test mux, locked beside their pads before global placement

proc flop_pad {inst} {
  foreach name {D Q} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach other [[$pin getNet] getITerms] {
      if {[string match u_pad_* [[$other getInst] getName]]} {
        return [$other getInst]
      }
    }
  }
  error "[$inst getName] is not wired straight to a pad"
}

proc pad_side {pad} {
  global pad_segments
  foreach side {north east south west} {
    foreach segment $pad_segments($side) {
      if {[$pad getName] in [lindex $segment 2]} {
        return $side
      }
    }
  }
  error "[$pad getName] is on no side"
}

# The cell goes to the first free row position at or inward from the target, die coordinates.
# A flop is given the width of its scan twin, which replaces it in place.
proc place_free {inst x y side} {
  global block dbu site_width row_height core_x core_y core_width scan_swap
  set master [$inst getMaster]
  if {[dict exists $scan_swap [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other isPlaced] && ![[$other getMaster] isPad] && $other ne $inst} {
      lappend taken [$other getBBox]
    }
  }
  for {set step 0} {$step < 40} {incr step} {
    set left [expr {$core_x + round(($x - $core_x - $width / 2) / $site_width) * $site_width}]
    set left [expr {min(max($left, $core_x), $core_x + $core_width - ceil($width / $site_width) * $site_width)}]
    set bottom [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]
    switch $side {
      north {set bottom [expr {$bottom - $step * $row_height}]}
      south {set bottom [expr {$bottom + $step * $row_height}]}
      west {set left [expr {$left + $step * 4 * $site_width}]}
      east {set left [expr {$left - $step * 4 * $site_width}]}
    }
    set lx [expr {round($left * $dbu)}]
    set ly [expr {round($bottom * $dbu)}]
    set ux [expr {$lx + round($width * $dbu)}]
    set uy [expr {$ly + round($row_height * $dbu)}]
    set row "NULL"
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box yMin] == $ly && [$box xMin] <= $lx && [$box xMax] >= $ux} {
        set row $candidate
      }
    }
    if {$row eq "NULL"} {
      continue
    }
    set free 1
    foreach box $taken {
      if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient [$row getOrient]
      $inst setLocation $lx $ly
      $inst setPlacementStatus LOCKED
      return [list $left $bottom]
    }
  }
  error "no free place for [$inst getName] near $x $y"
}

# target beside a pad: pad_flop_depth inside the core edge, level with the pad's centre
proc beside_pad {pad side} {
  global dbu core_x core_y core_width core_height pad_flop_depth
  set box [$pad getBBox]
  set along_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set along_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch $side {
    north {return [list $along_x [expr {$core_y + $core_height - $pad_flop_depth}]]}
    south {return [list $along_x [expr {$core_y + $pad_flop_depth}]]}
    west {return [list [expr {$core_x + $pad_flop_depth}] $along_y]}
    east {return [list [expr {$core_x + $core_width - $pad_flop_depth}] $along_y]}
  }
}

set pad_flops {}
foreach pattern [concat $status_flops $load_capture_flops] {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pad_flops $inst
      incr found
    }
  }
  if {$found == 0} {
    error "no flop matches $pattern"
  }
}
foreach inst $pad_flops {
  set pad [flop_pad $inst]
  set side [pad_side $pad]
  lassign [place_free $inst {*}[beside_pad $pad $side] $side] x y
  puts [format "%-45s by %-18s at (%.1f, %.1f)" [$inst getName] [$pad getName] $x $y]
}

# clock muxes: the load clock's at its pad, the status flops' between their pads
set pad [$block findInst $load_clock_pad]
set mux_places [list $load_clock_mux [beside_pad $pad north] north]
set sum 0.0
set count 0
foreach inst $pad_flops {
  foreach pattern $status_flops {
    if {[string match $pattern [$inst getName]]} {
      set sum [expr {$sum + [lindex [beside_pad [flop_pad $inst] west] 1]}]
      incr count
    }
  }
}
lappend mux_places $status_clock_mux [list [expr {$core_x + $pad_flop_depth}] [expr {$sum / $count}]] west
foreach {name place side} $mux_places {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "no instance $name"
  }
  lassign [place_free $mux {*}$place $side] x y
  puts [format "%-45s at (%.1f, %.1f)" $name $x $y]
}
