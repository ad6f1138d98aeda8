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
