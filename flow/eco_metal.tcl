source flow/setup.tcl
source flow/eco_settings.tcl
read_db $::env(ECO_BASE)
read_libraries
set block [ord::get_db_block]
set eco_dir $build_dir/detail_route
file mkdir $eco_dir
set report [open $eco_dir/eco.rpt w]

proc pin_of {spec} {
  global block
  set cut [string last / $spec]
  set inst_name [string range $spec 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "change list: no instance $inst_name"
  }
  set pin [$inst findITerm [string range $spec [expr {$cut + 1}] end]]
  if {$pin eq "NULL"} {
    error "change list: no pin $spec"
  }
  return $pin
}

# the dont_touch mark comes off each cell and net that the change list touches
proc release {objects} {
  global released
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released [$object getName]
    }
  }
}

# a driver pin without a net gets one named after the pin
proc net_of {driver} {
  global block new_nets
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$driver getInst] getName]_[[$driver getMTerm] getName]"]
    $driver connect $net
    lappend new_nets [$net getName]
  }
  return $net
}

# placement of the base, to show that nothing moves
set places {}
foreach inst [$block getInsts] {
  lappend places [$inst getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

# the change list
set changed {}
set new_nets {}
set released {}
set steps 0
global_route -start_incremental
set handle [open $::env(ECO_CHANGES)]
while {[gets $handle line] >= 0} {
  regsub {#.*} $line {} line
  if {[llength $line] == 0} {
    continue
  }
  lassign $line verb pin_spec other_spec
  set pin [pin_of $pin_spec]
  set other [pin_of $other_spec]
  release [list [$pin getInst] [$other getInst] [$pin getNet] [$other getNet]]
  switch $verb {
    move {
      set old_net [$pin getNet]
      if {$old_net ne "NULL"} {
        lappend changed [$old_net getName]
        $pin disconnect
      }
      set net [net_of $other]
      $pin connect $net
      lappend changed [$net getName]
    }
    redrive {
      set net [$pin getNet]
      set other_net [$other getNet]
      $pin disconnect
      if {$other_net ne "NULL"} {
        $other disconnect
        $pin connect $other_net
        lappend changed [$other_net getName]
      }
      $other connect $net
      lappend changed [$net getName]
    }
    default {
      error "change list: unknown step $verb"
    }
  }
  puts $report "step $verb $pin_spec $other_spec"
  incr steps
}
close $handle
set changed [lsort -unique $changed]

# no net may pass the fanout limit, a tie cell's included
foreach name $changed {
  set loads 0
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    error "net $name has $loads loads after the change, over $max_fanout"
  }
}

# Every other net is held for the route. Each changed net keeps its new wire to the layers of its
# old one, and at least to Metal2 and Metal3 (hook), so that the change touches no mask above the
# highest layer of the nets it taps.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getName] in $changed} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
set tech [ord::get_db_tech]
set lowest_top [[$tech findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]
array unset layer_nets
foreach name $changed {
  set net [$block findNet $name]
  set top_level $lowest_top
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
      }
    }
  }
  set range "[lindex [split $eco_layers -] 0]-[[$tech findRoutingLayer $top_level] getName]"
  lappend layer_nets($range) $name
}
source $::env(FLOW_HOOKS)/eco_layers.tcl

file mkdir $build_dir/global_route
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion.rpt
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}

# nothing may have moved or changed master
set moved 0
foreach {name location orient master} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient \
      || [[$inst getMaster] getName] ne $master} {
    puts $report "cell changed: $name"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [expr {[llength $places] / 4}]} {
  error "the change moved, resized, added or removed cells"
}

puts $report "steps $steps"
puts $report "nets changed [llength $changed]: $changed"
puts $report "nets added [llength $new_nets]: $new_nets"
foreach range [lsort [array names layer_nets]] {
  puts $report "nets on $range [llength $layer_nets($range)]: $layer_nets($range)"
}
puts $report "dont_touch released [llength $released]: [lsort -unique $released]"
puts $report "nets held [llength $held]"
close $report
save_stage detail_route
