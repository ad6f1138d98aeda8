source flow/setup.tcl
# Functional ECO on a routed database: the cones listed in ECO_CONES replace the data inputs of
# the registers they name, new registers join the clock and reset nets of a register of their
# module, every cell of the base keeps its place, and only the touched nets are routed again.
# The result is written as this build's detail_route stage, which the finish stage then fills.

foreach library [concat $slow_libs $fast_libs] {
  read_liberty $library
}
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $shift_sdc
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $rc_script
flow_margins

set block [ord::get_db_block]
set db [ord::get_db]
set eco_name $::env(ECO_NAME)
source $::env(ECO_CONES)
file mkdir $build_dir/detail_route
set log [open $build_dir/detail_route/eco.rpt w]

proc report_line {text} {
  puts $::log $text
  puts $text
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the base layout"
  }
  return $inst
}

# fill cells out, so that the new cells find room; the finish stage fills again
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
report_line "fill cells taken out: $fillers"

global_route -start_incremental

# Nets of the new netlist that already exist in the layout. The base's repair may have
# buffered such a net into a tree, and a new load joins whichever net of that tree has the
# fewest loads, so that no driver goes over the library's fanout limit.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach pin [[lindex $tree $index] getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $tree} {
        lappend tree $output
      }
    }
  }
  return $tree
}

# the net at the top of a chain of buffers
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

foreach leaf $eco_leaves {
  lassign $leaf name pin net_name
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
  } else {
    set net [[[find_inst $name] findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "leaf $name/$pin has no net in the base layout"
  }
  set leaf_tree($net_name) [buffer_tree $net]
}

# Where every net of a tree is full, a new buffer takes one load of the tree's first net, which
# stays full, and serves the new loads from its output.
proc least_loaded {net_name} {
  set best {}
  foreach net $::leaf_tree($net_name) {
    if {$best eq {} || [load_count $net] < [load_count $best]} {
      set best $net
    }
  }
  if {[load_count $best] < $::max_fanout} {
    return $best
  }
  set block [ord::get_db_block]
  set source [lindex $::leaf_tree($net_name) 0]
  set moved {}
  foreach pin [$source getITerms] {
    if {![$pin isOutputSignal]} {
      set moved $pin
      break
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_buffer] \
    ${::eco_name}_buffer_[llength $::leaf_buffers]]
  set output [odb::dbNet_create $block ${::eco_name}_buffer_net_[llength $::leaf_buffers]]
  lappend ::leaf_buffers $buffer
  lappend ::new_insts $buffer
  lappend ::new_nets $output
  lappend ::touched $source
  $moved disconnect
  $moved connect $output
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  lappend ::leaf_tree($net_name) $output
  report_line "buffer [$buffer getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName] off $net_name"
  return $output
}
set max_fanout 8
set leaf_buffer sg13g2_buf_2
set leaf_buffers {}
set new_insts {}
set new_nets {}
set touched {}

# added registers, as scan flops on the clock, reset and scan enable nets of a register of
# their module
set added {}
foreach register $eco_added_registers {
  lassign $register name cell output_name twin_name
  set twin [find_inst $twin_name]
  set master_name [dict get $scan_swap $cell]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set clock_net [[$twin findITerm CLK] getNet]
  if {[load_count $clock_net] >= $max_fanout} {
    error "the clock net of [$twin getName] has no free load for [$inst getName]"
  }
  [$inst findITerm CLK] connect $clock_net
  foreach pin {RESET_B SCE} {
    set net [[$twin findITerm $pin] getNet]
    set tree [buffer_tree [tree_root $net]]
    set best {}
    foreach candidate $tree {
      if {[load_count $candidate] < $max_fanout
          && ($best eq {} || [load_count $candidate] < [load_count $best])} {
        set best $candidate
      }
    }
    if {$best eq {}} {
      error "the $pin tree of [$twin getName] has no free load for [$inst getName]"
    }
    [$inst findITerm $pin] connect $best
  }
  set output_net [odb::dbNet_create $block $output_name]
  [$inst findITerm Q] connect $output_net
  set layout_net($output_name) $output_net
  set twin_of($name) $twin
  lappend added $inst
  lappend new_insts $inst
}

# gates of the new cones, named afresh
set gate_number 0
set net_number 0
foreach gate $eco_cells {
  lassign $gate source_name master_name connections
  set inst [odb::dbInst_create $block [$db findMaster $master_name] ${eco_name}_gate_$gate_number]
  incr gate_number
  lappend new_insts $inst
  foreach {pin net_name} $connections {
    if {[info exists leaf_tree($net_name)]} {
      [$inst findITerm $pin] connect [least_loaded $net_name]
      continue
    }
    if {![info exists layout_net($net_name)]} {
      set layout_net($net_name) [odb::dbNet_create $block ${eco_name}_net_$net_number]
      lappend new_nets $layout_net($net_name)
      incr net_number
    }
    [$inst findITerm $pin] connect $layout_net($net_name)
  }
}
global_connect

# data inputs move to the new cones; what drove them before is swept where nothing else reads it
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net_name
  set pin_term [[find_inst $name] findITerm $pin]
  set old_net [$pin_term getNet]
  if {$old_net ne "NULL"} {
    $pin_term disconnect
    lappend old_nets $old_net
    lappend touched $old_net
  }
  if {[info exists leaf_tree($net_name)]} {
    $pin_term connect [least_loaded $net_name]
  } else {
    $pin_term connect $layout_net($net_name)
  }
}

# new nets over the fanout limit drive part of their loads through a buffer
set split_buffers 0
proc split_fanout {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] <= $::max_fanout} {
    return
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_buffer] \
    ${::eco_name}_split_$::split_buffers]
  set output [odb::dbNet_create $block ${::eco_name}_split_net_$::split_buffers]
  incr ::split_buffers
  lappend ::new_insts $buffer
  lappend ::new_nets $output
  foreach pin [lrange $loads [expr {$::max_fanout - 1}] end] {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  report_line "buffer [$buffer getName] takes [expr {[llength $loads] - $::max_fanout + 1}] loads of [$net getName]"
  split_fanout $output
}
foreach net $new_nets {
  split_fanout $net
}

set removed {}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isSequential]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set input_net [$pin getNet]
      if {$input_net ne "NULL" && ![$input_net isSpecial] && $input_net ne $net} {
        $pin disconnect
        lappend old_nets $input_net
        lappend touched $input_net
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
report_line "cells removed: [llength $removed]"
foreach line [lsort $removed] {
  report_line "  removed $line"
}

# new cells start at the centre of the placed pins they reach, then legalize with every cell
# of the base locked
proc placed_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        continue
      }
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set base_status {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} {
    continue
  }
  lappend base_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "NONE" && $pass < 2} {
      continue
    }
    set centre [placed_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "no placed neighbour for [$inst getName]"
  }
}
detailed_placement
foreach {inst status} $base_status {
  $inst setPlacementStatus $status
}
check_placement -verbose

# each added register joins the scan chain between two flops on its own clock net that sit
# next to each other in a chain, the pair nearest to it
foreach inst $added {
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 0
  foreach pin [$clock_net getITerms] {
    set next [$pin getInst]
    if {$next eq $inst || ![[$next getMaster] isSequential]} {
      continue
    }
    set scan_in [$next findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$scan_in getNet]]
    if {$driver eq "NULL" || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
      continue
    }
    set previous [$driver getInst]
    if {[[$previous findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    lassign [$next getLocation] next_x next_y
    set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $previous $next]
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no chain link on the clock net of [$inst getName]"
  }
  lassign $best previous next
  set link_net [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $link_net
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend touched $link_net
  set scan_link([$inst getName]) [list [$previous getName] [$next getName]]
  report_line "scan: [$inst getName] joins the chain between [$previous getName] and [$next getName]"
}

# wires of every touched net are routed again
set rerouted {}
foreach net [concat $touched $new_nets] {
  if {[catch {$net getName}]} {
    continue
  }
  lappend rerouted $net
}
foreach inst $new_insts {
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
}
report_line "nets routed again: [llength $rerouted]"
report_line "cells added: [llength $new_insts]"

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/global_route
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion.rpt
detailed_route -output_drc $build_dir/detail_route/drc.rpt -top_routing_layer $route_top_layer -verbose 1

# timing on extracted wires, for the log; the route report and sign-off judge it
extract_parasitics -ext_model_file $extraction_rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "scene $scene"
  report_check_types -max_delay -min_delay -scenes $scene -format slack_only
}
close $log

# scan links of the added registers, for the chain description
set links [open $build_dir/detail_route/scan_links.txt w]
foreach name [lsort [array names scan_link]] {
  puts $links "$name [lindex $scan_link($name) 0]"
}
close $links

save_stage detail_route
