source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

proc read_libraries {} {
  global slow_libs
  foreach library $slow_libs {
    read_liberty $library
  }
}

proc read_constraints {} {
  global rc_script
  read_sdc $::env(SDC)
  source $rc_script
}

proc open_netlist {netlist} {
  global top tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $top
  read_constraints
}

proc open_stage {stage {timing 1}} {
  global build_dir top
  read_db $build_dir/$stage/$top.odb
  read_libraries
  if {$timing} {
    read_constraints
  }
}

proc save_stage {stage} {
  global build_dir top
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$top.odb
  write_def $build_dir/$stage/$top.def
}

proc snap {value} {
  global manufacturing_grid
  return [expr {round($value / $manufacturing_grid) * $manufacturing_grid}]
}

# Behind the clock tree every stage times two modes at two corners: functional mode with the
# flow's constraints, and scan shift, whose hold paths run between all flops on clk.
proc open_stage_scenes {stage} {
  global build_dir top slow_libs fast_libs shift_sdc rc_script
  foreach library [concat $slow_libs $fast_libs] {
    read_liberty $library
  }
  read_db $build_dir/$stage/$top.odb
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $shift_sdc
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene func_fast -mode func -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  source $rc_script
  flow_margins
}

proc macro_clock_pins {} {
  global macro_clock_pins
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $macro_clock_pins {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}

# margins of the flow alone, which sign-off does not read
proc flow_margins {} {
  global hold_margin macro_hold_margin
  # The flow's constraints give scan_en five core cycles of setup and bring hold back by four
  # cycles of clk. At the 20 ns vector clocks that hold edge lands 40 ns late, so the shift
  # mode times these paths instead.
  set_mode func
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {vec_clk vec_clk_mid}]

  # Each chain's scan-in is a compare pin, read by its first flop only while scan_en is high,
  # which happens in scan test alone. The shift mode times these paths at its own period.
  set_false_path -from [get_ports {ch_compare[*] par_compare[*]}] -to [get_pins -hierarchical */SCD]

  # Hold into the SRAMs gets a wider margin than the repair's own, through the hold
  # uncertainty at their clock pins.
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin - $hold_margin}] [macro_clock_pins]
  }
  set_mode func
}
