source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# functional mode at the slow corner, with the flow's extraction of the routed layout
foreach library $slow_libs {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# GRADE_PERIOD, when set, replaces the periods of clk and ld_clk. A clock defined anew keeps its
# uncertainty, exceptions and generated clocks, and the vector clocks follow at twice the period.
if {[info exists ::env(GRADE_PERIOD)]} {
  create_clock -name clk -period $::env(GRADE_PERIOD) [get_ports clk]
  create_clock -name ld_clk -period $::env(GRADE_PERIOD) [get_ports ld_clk]
}
source $rc_script
source $::env(FLOW_HOOKS)/timing_parasitics.tcl

# A pattern or path that matches nothing stops the run, so that a renamed register never gives
# an empty line in the table.
proc must {command args} {
  set objects [$command -quiet {*}$args]
  if {![llength $objects]} {
    error "$command $args matches nothing"
  }
  return $objects
}

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no timed $delay path for $args"
  }
  return [lindex $paths 0]
}

proc arrival {point} {
  return [get_property $point arrival]
}

# time from the launching clock's rising edge at its source pin to the path's end
proc from_edge {path} {
  set edge [expr {[lindex [[get_property $path startpoint_clock] waveform] 0] * 1e9}]
  return [expr {[arrival [lindex [get_property $path points] end]] - $edge}]
}

set period_tag [expr {[info exists ::env(GRADE_PERIOD)] ? $::env(GRADE_PERIOD) : "sdc"}]
file mkdir $build_dir/reports
set report_file $build_dir/reports/grade_paths_$period_tag.rpt
set report [open $report_file.new w]

# clocks
puts $report "clock        period (ns)"
foreach clock [all_clocks] {
  puts $report [format "%-12s %8.3f" [get_name $clock] [get_property $clock period]]
}
puts $report ""

# whole design
puts $report "setup wns (ns)      [format %8.3f [sta::worst_slack -max]]"
puts $report "setup tns (ns)      [format %8.3f [sta::total_negative_slack -max]]"
puts $report "failing endpoints   [format %8d [sta::endpoint_violation_count max]]"
puts $report ""

# core registers
set core_paths {}
puts $report "setup to                      slack (ns)  endpoint <- startpoint"
foreach {label pattern} {
  fail_count {u_core.u_fail_log.fail_count*}
  compare_position {u_core.g_channel[0].u_channel.compare_position*}
  parallel_rdata {u_core.u_parallel.u_collar.rdata*}
} {
  set path [worst_path max -to [must get_cells $pattern]]
  lappend core_paths $path
  puts $report [format "%-30s %9.3f  %s <- %s" $label [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts $report ""

# load port capture flops
# The chain is every cell between the pad's core side and the flop, taken from the setup path.
puts $report "load input    setup (ns)  hold (ns)  chain cells  chain (ns)  clock min, max (ns)  flop"
set load_ports [must get_ports {ld_data[*] ld_valid}]
set worst_load {}
set port_names {}
foreach port $load_ports {
  lappend port_names [get_full_name $port]
}
foreach port [lsort -dictionary $port_names] {
  set paths [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    error "no register captures $port"
  }
  foreach setup $paths {
    set endpoint [get_property $setup endpoint]
    set hold [worst_path min -from [get_ports $port] -to $endpoint]
    set points [lrange [get_property $setup points] 1 end]
    set pad_out ""
    set cells 0
    foreach point $points {
      if {[get_property [get_property $point pin] direction] ne "output"} {
        continue
      }
      if {$pad_out eq ""} {
        set pad_out $point
      } else {
        incr cells
      }
    }
    set chain [expr {[arrival [lindex $points end]] - [arrival $pad_out]}]
    set clock_pin [get_property $setup endpoint_clock_pin]
    puts $report [format "%-12s %10.3f %10.3f %12d %11.3f %11.3f %10.3f  %s" $port \
      [get_property $setup slack] [get_property $hold slack] $cells $chain \
      [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
      [get_full_name [get_cells -of_objects $endpoint]]]
    if {$worst_load eq "" || [get_property $setup slack] < [get_property $worst_load slack]} {
      set worst_load $setup
    }
  }
}
puts $report ""

# vector and status pins
puts $report "pins                       slack (ns)  from clock edge (ns)  pin"
set drive [worst_path max -to [must get_ports {ch_drive[*] par_drive[*]}]]
set compare [worst_path max -from [must get_ports {ch_compare[*] par_compare[*]}]]
puts $report [format "%-26s %10.3f %21.3f  %s" drive_output [get_property $drive slack] \
  [from_edge $drive] [get_full_name [get_property $drive endpoint]]]
puts $report [format "%-26s %10.3f %21s  %s" compare_input [get_property $compare slack] - \
  [get_full_name [get_property $compare startpoint]]]
set status_paths {}
foreach port {pass_fail busy} {
  set path [worst_path max -to [must get_ports $port]]
  lappend status_paths $path
  puts $report [format "%-26s %10.3f %21.3f  %s" status_output [get_property $path slack] \
    [from_edge $path] $port]
}
close $report

# the paths in full
foreach path [concat $core_paths [list $worst_load $drive $compare] $status_paths] {
  report_checks -path_delay max -from [get_property $path startpoint] \
    -to [get_property $path endpoint] -format full_clock_expanded >> $report_file.new
}
file rename -force $report_file.new $report_file
