source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# the paths that the deeper macros and the wider core put at risk, one mode (func or bist) at
# one corner in a session, on sign-off's parasitics when PATHS_SPEF names them and with sign-off's
# 5% derate, else on the flow's extraction
lassign [split $::env(SCENE) _] mode corner
if {$mode ni {func bist} || $corner ni {slow fast}} {
  error "SCENE $::env(SCENE) is not func or bist at slow or fast"
}
foreach library [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_script
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
  set parasitics "sign-off's extraction, 5% derate"
} else {
  source $::env(FLOW_HOOKS)/timing_parasitics.tcl
  set parasitics "the flow's extraction"
}

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no timed $delay path for $args"
  }
  return [lindex $paths 0]
}

# wire delay of a path: from each output pin to the next input pin
proc wire_delay {path} {
  set total 0.0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$last ne "" && [get_property $pin direction] eq "input"} {
      set total [expr {$total + $time - $last}]
    }
    set last $time
  }
  return $total
}

proc path_line {label path} {
  return [format "%-34s %9.3f %9.3f  %s <- %s" $label [get_property $path slack] [wire_delay $path] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

file mkdir $build_dir/reports
set report_file $build_dir/reports/die_paths_$::env(SCENE).rpt
set report [open $report_file.new w]
puts $report "$mode mode, $corner corner, $check, on $parasitics"
puts $report [format "%-34s %9s %9s  %s" path "slack" "wire" "endpoint <- startpoint"]
set full_paths {}

# each macro's read into the collar's capture flops, and its inputs' setup or hold
foreach macro [lsort $macros] {
  set short [regsub {\.u_collar\..*} [string map {\\ ""} $macro] ""]
  set short [regsub {^u_core\.} $short ""]
  set read [find_timing_paths -path_delay $delay -from [get_cells $macro] -sort_by_slack -group_path_count 1]
  if {[llength $read]} {
    puts $report [path_line "read $short" [lindex $read 0]]
    lappend full_paths [lindex $read 0]
  }
  set inputs [find_timing_paths -path_delay $delay -to [get_cells $macro] -sort_by_slack -group_path_count 1]
  if {[llength $inputs]} {
    puts $report [path_line "inputs $short" [lindex $inputs 0]]
  }

  # the macros' input hold binds at the slow corner too, where the kit asks the most
  if {$corner eq "slow"} {
    set held [find_timing_paths -path_delay min -to [get_cells $macro] -sort_by_slack -group_path_count 1]
    if {[llength $held]} {
      puts $report [path_line "inputs hold $short" [lindex $held 0]]
    }
  }
}

if {$mode eq "func"} {
  # every channel's flags into the parallel sequencer, in the same cycle
  for {set channel 0} {$channel < 8} {incr channel} {
    set path [worst_path $delay -from [get_cells "u_core.g_channel\\\[$channel\\\].*"] \
      -to [get_cells u_core.u_parallel.*]]
    puts $report [path_line "channel $channel to parallel" $path]
    lappend full_paths $path
  }

  # compare pins to their capture flops, and the worst data path into pass_fail's flop
  set path [worst_path $delay -from [get_ports {ch_compare[*] par_compare[*]}]]
  puts $report [path_line "compare pin capture" $path]
  set path [worst_path $delay -to [get_pins u_core.u_fail_log.pass_fail*/D]]
  puts $report [path_line "into pass_fail" $path]
  lappend full_paths $path
}
close $report

foreach path $full_paths {
  report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {capacitance slew} >> $report_file.new
}
file rename -force $report_file.new $report_file
