source flow/setup.tcl
# Spare reach on the routed layout. Every logic cell must have a spare of each kind within
# spare_distance (um, Manhattan, centre to centre). A cell beyond it moves to the nearest point,
# inside the box of the pins that its nets reach, from which every kind lies within
# spare_distance less spare_reach_margin. Inside that box its nets' half-perimeter does not grow.
# Every other cell keeps its place, and only the moved cells' nets are routed again. With no
# cell beyond reach the stage passes the routed layout on unchanged.

# room for the legalizer's shift of a moved cell to its site
set spare_reach_margin 20.0

open_stage_scenes detail_route
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage_dir $build_dir/spare_reach
file mkdir $stage_dir
set log [open $stage_dir/moves.rpt w]

proc report_line {text} {
  puts $::log $text
  puts $text
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# spare centres by kind, and the cluster blocks for a quick bound
set kinds {}
foreach {master count} $spare_cluster_cells {
  dict set kinds $master {}
}
set spare_names {}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_instances $name]} {
    continue
  }
  dict set spare_names $name 1
  set master [[$inst getMaster] getName]
  if {[dict exists $kinds $master]} {
    dict lappend kinds $master [centre $inst]
    dict lappend clusters [lindex [split $name .] end-1] [centre $inst]
  }
}
dict for {master points} $kinds {
  if {![llength $points]} {
    error "no spare $master in the layout"
  }
}

# Each cluster's centre and half extent: a cell whose nearest cluster centre lies within the
# target less the half extent has every kind in reach and needs no exact count.
set cluster_bounds {}
dict for {cluster points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  lappend cluster_bounds [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] \
    [expr {($ux - $lx + $uy - $ly) / 2}]]
}

# the worst over kinds of the distance to the nearest spare of that kind
proc reach {x y} {
  global kinds
  set worst 0.0
  dict for {master points} $kinds {
    set best Inf
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
    }
  }
  return $worst
}

proc surely_near {x y limit} {
  global cluster_bounds
  foreach bound $cluster_bounds {
    lassign $bound cx cy half
    if {abs($x - $cx) + abs($y - $cy) + $half <= $limit} {
      return 1
    }
  }
  return 0
}

set target [expr {$spare_distance - $spare_reach_margin}]
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set far {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $logic_types || [dict exists $spare_names [$inst getName]]
      || [string match u_core.revision_cells.* [$inst getName]]} {
    continue
  }
  incr logic
  lassign [centre $inst] x y
  if {[surely_near $x $y $target]} {
    continue
  }
  set distance [reach $x $y]
  if {$distance > $target} {
    lappend far $inst $distance
  }
}
report_line [format "logic cells %d, spare_distance %.1f um, target %.1f um" $logic $spare_distance $target]
report_line "cells beyond the target: [expr {[llength $far] / 2}]"

if {![llength $far]} {
  close $log
  save_stage spare_reach
  exit
}

# the box of the pins that a cell's nets reach, other than its own, in um
proc net_box {inst} {
  global dbu
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [centre [$other getInst]] x y
        set x [expr {$x * $dbu}]
        set y [expr {$y * $dbu}]
      }
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no connected pin"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

global_route -start_incremental

set step 2.0
set moved {}
foreach {inst distance} $far {
  lassign [centre $inst] x y
  lassign [net_box $inst] lx ly ux uy
  set best {}
  set best_shift Inf
  for {set px $lx} {$px <= $ux + 1e-6} {set px [expr {$px + $step}]} {
    for {set py $ly} {$py <= $uy + 1e-6} {set py [expr {$py + $step}]} {
      set shift [expr {abs($px - $x) + abs($py - $y)}]
      if {$shift >= $best_shift || [reach $px $py] > $target} {
        continue
      }
      set best [list $px $py]
      set best_shift $shift
    }
  }
  if {$best eq {}} {
    error [format "%s at (%.1f, %.1f), %.1f um from a spare, has no point within %.1f um inside its nets' box (%.1f, %.1f) (%.1f, %.1f)" \
      [$inst getName] $x $y $distance $target $lx $ly $ux $uy]
  }
  lassign $best px py
  set box [$inst getBBox]
  set half_x [expr {([$box xMax] - [$box xMin]) / 2.0}]
  set half_y [expr {([$box yMax] - [$box yMin]) / 2.0}]
  $inst setLocation [expr {round($px * $dbu - $half_x)}] [expr {round($py * $dbu - $half_y)}]
  lappend moved $inst [list $x $y] $distance
}

# legal sites for the moved cells alone
set moved_insts [lmap {inst from distance} $moved {set inst}]
set held {}
foreach inst [$block getInsts] {
  if {$inst in $moved_insts || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $moved_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement -verbose

set rerouted {}
foreach {inst from distance} $moved {
  lassign $from x y
  lassign [centre $inst] nx ny
  set now [reach $nx $ny]
  report_line [format "moved %s (%s) from (%.1f, %.1f), %.1f um, to (%.1f, %.1f), %.1f um" [$inst getName] \
    [[$inst getMaster] getName] $x $y $distance $nx $ny $now]
  if {$now > $spare_distance} {
    error [format "%s is still %.1f um from a spare after legalization" [$inst getName] $now]
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  report_line "routed again: [$net getName]"
}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer $route_top_layer -verbose 1

# timing on extracted wires, for the log; sign-off judges it
extract_parasitics -ext_model_file $extraction_rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_check_types -max_delay -min_delay -recovery -removal -scenes $scene -format slack_only
}
close $log
save_stage spare_reach
