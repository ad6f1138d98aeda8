source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# clock arrival at the port registers against the mean of every register of their clock,
# in one mode at one corner, with the flow's extraction of the routed layout
lassign [split $::env(SCENE) _] mode corner
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
source $::env(FLOW_HOOKS)/timing_parasitics.tcl

proc clock_pin {register} {
  foreach name {CLK GATE_N} {
    set pin [get_pins -quiet [get_full_name $register]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return {}
}

# registers of each clock, and the mean of their arrivals
array set total {}
array set count {}
array set arrival {}
array set domain {}
foreach register [all_registers -edge_triggered] {
  set pin [clock_pin $register]
  if {$pin eq ""} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name $clocks]
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} {
    continue
  }
  set name [get_full_name $register]
  set arrival($name) $time
  set domain($name) $clock
  set total($clock) [expr {[info exists total($clock)] ? $total($clock) + $time : $time}]
  incr count($clock)
}

# port registers: read from an input, or driving an output; scan_en and test_mode are held
# by the mode's case analysis and reach every flop
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set ports {}
foreach register [get_fanout -from $inputs -endpoints_only -only_cells] {
  lappend ports [get_full_name $register]
}
foreach register [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  lappend ports [get_full_name $register]
}

set report [open $build_dir/reports/clock_arrival_$::env(SCENE).rpt w]
puts $report "clock          registers  mean arrival (ns)"
foreach clock [lsort [array names count]] {
  puts $report [format "%-14s %9d  %.3f" $clock $count($clock) [expr {$total($clock) / $count($clock)}]]
}
puts $report ""
puts $report "port register                                                     clock          arrival  from mean"
foreach name [lsort -unique $ports] {
  if {![info exists arrival($name)]} {
    continue
  }
  set clock $domain($name)
  set mean [expr {$total($clock) / $count($clock)}]
  puts $report [format "%-65s %-14s %7.3f  %+.3f" $name $clock $arrival($name) [expr {$arrival($name) - $mean}]]
}
close $report
