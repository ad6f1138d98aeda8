source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# one mode (func or shift) at one corner in a session, with the flow's extraction of the routed
# layout
lassign [split $::env(SCENE) _] mode corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
  error "SCENE $::env(SCENE) is not func or shift at slow or fast"
}
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# GRADE_PERIOD, when set, replaces the periods of clk and ld_clk in func. A clock defined anew
# keeps its uncertainty, exceptions and generated clocks, and the vector clocks follow at twice
# the period. Unset, the constraints take the grade from SPEED_GRADE.
if {$mode eq "func" && [info exists ::env(GRADE_PERIOD)]} {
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

proc clock_pin {register} {
  foreach name {CLK GATE_N} {
    set pin [get_pins -quiet [get_full_name $register]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "[get_full_name $register] has no clock pin"
}

proc late_arrival {register} {
  return [get_property [clock_pin $register] arrival_max_rise]
}

# the largest distance from the mean among name and arrival pairs
proc worst_offset {arrivals mean} {
  set worst 0.0
  set worst_name ""
  foreach {name time} $arrivals {
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

# Release 2.1's settings name no pad flops, and the script also times that layout, so the
# status flops and the load clock's test mux are named here.
set status_flops [must get_cells {u_core.u_fail_log.pass_fail* u_core.u_parallel.busy*}]
set load_clock_mux u_core.u_clkrst.u_ld_clk_mux.u_cell

if {$mode eq "shift"} {
  set report_name $::env(SCENE)
} elseif {[info exists ::env(GRADE_PERIOD)]} {
  set report_name $::env(GRADE_PERIOD)ns_$::env(SCENE)
} else {
  set report_name $::env(SPEED_GRADE)mhz_$::env(SCENE)
}
file mkdir $build_dir/reports
set report_file $build_dir/reports/grade_paths_$report_name.rpt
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
puts $report "hold wns (ns)       [format %8.3f [sta::worst_slack -min]]"
puts $report "hold tns (ns)       [format %8.3f [sta::total_negative_slack -min]]"
puts $report "failing endpoints   [format %8d [sta::endpoint_violation_count min]]"
puts $report ""

if {$mode eq "func"} {
  # core registers
  # The fail count is one 32-bit counter up to release 2.2 and two halves with carry flops from
  # release 3.0, so its row takes either form.
  set core_paths {}
  puts $report "setup to                      slack (ns)  endpoint <- startpoint"
  foreach {label pattern} {
    fail_count {u_core.u_fail_log.fail_count* u_core.u_fail_log.fail_low* u_core.u_fail_log.fail_high*
      u_core.u_fail_log.low_ones* u_core.u_fail_log.high_ones*}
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
  # The clock times are ld_clk's insertion delay from its pin to the flop's CLK pin.
  puts $report "load input    setup (ns)  hold (ns)  chain cells  chain (ns)  clock min, max (ns)  flop"
  set load_ports [must get_ports {ld_data[*] ld_valid}]
  set worst_load {}
  set worst_load_hold {}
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
      if {$worst_load_hold eq "" || [get_property $hold slack] < [get_property $worst_load_hold slack]} {
        set worst_load_hold $hold
      }
    }
  }
  puts $report ""

  # status flops
  # one line for each timed input pin of a flop, the reset's recovery check among them
  puts $report "status flop pin                                       clock (ns)  slack (ns)  startpoint"
  foreach register $status_flops {
    set paths [find_timing_paths -path_delay max -to $register -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no timed path into [get_full_name $register]"
    }
    foreach path $paths {
      puts $report [format "%-52s %11.3f %11.3f  %s" [get_full_name [get_property $path endpoint]] \
        [late_arrival $register] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  puts $report ""

  # vector and status pins
  # The times run from the clk pin's edge to the pin, on the setup path (late) and the hold path
  # (early).
  puts $report "pins                 setup (ns)  hold (ns)  late from edge  early from edge  pin"
  set setup_pin_paths {}
  set hold_pin_paths {}
  foreach {label ports direction} {
    drive_output {ch_drive[*] par_drive[*]} -to
    compare_input {ch_compare[*] par_compare[*]} -from
    status_output pass_fail -to
    status_output busy -to
  } {
    set setup [worst_path max $direction [must get_ports $ports]]
    set hold [worst_path min $direction [must get_ports $ports]]
    lappend setup_pin_paths $setup
    lappend hold_pin_paths $hold
    if {$direction eq "-to"} {
      set pin [get_full_name [get_property $setup endpoint]]
      set late [format %.3f [from_edge $setup]]
      set early [format %.3f [from_edge $hold]]
    } else {
      set pin [get_full_name [get_property $setup startpoint]]
      set late -
      set early -
    }
    puts $report [format "%-20s %10.3f %10.3f %15s %16s  %s" $label [get_property $setup slack] \
      [get_property $hold slack] $late $early $pin]
  }
  close $report

  # the paths in full
  foreach {delay paths} [list max [concat $core_paths [list $worst_load] $setup_pin_paths] \
    min [concat [list $worst_load_hold] $hold_pin_paths]] {
    foreach path $paths {
      report_checks -path_delay $delay -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -format full_clock_expanded >> $report_file.new
    }
  }
}

if {$mode eq "shift"} {
  # The test muxes put every flop on clk. Port registers are those that an input other than
  # test_mode reaches, scan_en among them, or that drive an output.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "test_mode"} {
      lappend inputs $port
    }
  }
  foreach register [all_registers -edge_triggered] {
    set edge_triggered([get_full_name $register]) 1
  }
  foreach register [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $register]
    if {[info exists edge_triggered($name)]} {
      set port_arrival($name) [late_arrival $register]
    }
  }
  set total 0.0
  foreach name [array names port_arrival] {
    set total [expr {$total + $port_arrival($name)}]
  }
  set mean [expr {$total / [array size port_arrival]}]

  # The window is sign-off's for a design with macros: 3% of the period, and never under 0.5 ns.
  set window [expr {max(0.5, 0.03 * [get_property [get_clocks clk] period])}]
  lassign [worst_offset [array get port_arrival] $mean] worst worst_name
  puts $report "clk port registers  [format %8d [array size port_arrival]]"
  puts $report "mean arrival (ns)   [format %8.3f $mean]"
  puts $report "window (ns)         [format %8.3f $window]"
  puts $report "worst from mean     [format %+8.3f $worst]  $worst_name"
  puts $report ""

  # ld_clk flops: every register behind the load clock's test mux, through its buffers and
  # clock gates
  set block [ord::get_db_block]
  set mux [$block findInst $load_clock_mux]
  if {$mux eq "NULL"} {
    error "no instance $load_clock_mux"
  }
  set nets [list [[$mux findITerm X] getNet]]
  set load_clock_arrival {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] in {CLK GATE_N} && [$inst findITerm GCLK] eq "NULL"} {
        lappend load_clock_arrival [string map {\\ ""} [$inst getName]] \
          [late_arrival [must get_cells [$inst getName]]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {![llength $load_clock_arrival]} {
    error "no register behind $load_clock_mux"
  }

  puts $report [format "%-75s %12s  %s" "ld_clk flop" "arrival (ns)" "from mean"]
  foreach {name time} [lsort -dictionary -stride 2 $load_clock_arrival] {
    puts $report [format "%-75s %12.3f %+10.3f" $name $time [expr {$time - $mean}]]
  }
  lassign [worst_offset $load_clock_arrival $mean] worst worst_name
  puts $report [format "%d ld_clk flops, worst %+.3f ns from the mean, margin %.3f ns to the window, %s" \
    [expr {[llength $load_clock_arrival] / 2}] $worst [expr {$window - abs($worst)}] $worst_name]
  puts $report ""

  puts $report [format "%-75s %12s  %s" "status flop" "arrival (ns)" "from mean"]
  foreach register $status_flops {
    set time [late_arrival $register]
    puts $report [format "%-75s %12.3f %+10.3f" [get_full_name $register] $time [expr {$time - $mean}]]
  }
  close $report
}
file rename -force $report_file.new $report_file
