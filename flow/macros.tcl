set large_width [expr {[[[ord::get_db] findMaster $sram_large] getWidth] / double($dbu)}]
set east_column_x [expr {$core_width - $large_width}]

proc place_sram {inst x y} {
  global core_x core_y macro_orientation
  place_macro -macro_name [$inst getName] -orientation $macro_orientation -exact \
    -location [list [snap [expr {$core_x + $x}]] [snap [expr {$core_y + $y}]]]
  $inst setPlacementStatus FIRM
}

# channels 0 to 3 in the east column, 4 to 7 in the centre column, one row each; the 2K die
# takes its slots by column and tier
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {$die eq "2k"} {
    set slot {}
    foreach {pattern where} $macro_slots {
      if {[regexp $pattern $name]} {
        set slot $where
      }
    }
    if {$slot ne ""} {
      lassign $slot column tier
      place_sram $inst [lindex $column_x $column] [lindex $tier_y $tier]
    } elseif {[regexp {u_fail_log\.u_collar\..*u_sram\.u_macro$} $name]} {
      place_sram $inst {*}$fail_log_sram_origin
    } else {
      error "macro $name has no place in the floorplan"
    }
  } elseif {[regexp {g_channel\\?\[(\d+)\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} $name -> channel]} {
    set row [expr {$channel % 4}]
    set x [expr {$channel < 4 ? $east_column_x : $centre_column_x}]
    place_sram $inst $x [lindex $row_bottoms $row]
  } elseif {[regexp {u_parallel\.u_collar\..*u_sram\.u_macro$} $name]} {
    place_sram $inst {*}$vector_sram_origin
  } elseif {[regexp {u_fail_log\.u_collar\..*u_sram\.u_macro$} $name]} {
    place_sram $inst {*}$fail_log_sram_origin
  } else {
    error "macro $name has no place in the floorplan"
  }
  lappend placed_macros $inst
}
if {[llength $placed_macros] != 10} {
  error "expected 10 SRAM macros, found [llength $placed_macros]"
}

# no overlap, nothing in the keep-out, all inside the core
set core_box [$block getCoreArea]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] < round(($core_x + [lindex $keepout 2]) * $dbu)
      && [$box yMin] < round(($core_y + [lindex $keepout 3]) * $dbu)} {
    error "macro [$inst getName] enters the keep-out"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
