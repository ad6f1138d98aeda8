source flow/settings.tcl
set handoff_dir $::env(BUILD_DIR)/handoff

# the logic netlist with the cells' views alone, as a tool that takes the hand-off reads it
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach library $slow_libs {
  read_liberty $library
}
read_verilog $handoff_dir/$top.v
link_design $top
puts "readback instances [llength [get_cells *]]"
puts "readback ports [llength [get_ports *]]"

# each mode's constraints from its own file
set modes {}
foreach grade $::env(HANDOFF_GRADES) {
  foreach mode {func bist shift} {
    read_sdc -mode ${mode}_$grade $handoff_dir/$top.$mode.$grade.sdc
    lappend modes ${mode}_$grade
  }
}
foreach mode $modes {
  set_mode $mode
  puts "readback clocks_$mode [llength [all_clocks]]"
}
read_spef $handoff_dir/$top.slow.spef
report_parasitic_annotation -report_unannotated

# the chip's own timing models
foreach corner {slow fast} {
  read_liberty $handoff_dir/${top}_$corner.lib
  puts "readback liberty_$corner [llength [get_lib_pins ${top}_$corner/$top/*]]"
}
