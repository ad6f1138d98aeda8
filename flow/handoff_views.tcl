source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

foreach library $slow_libs {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1

# constraints of each mode at each speed grade, written out whole for a tool that reads only the
# netlist
foreach grade $::env(HANDOFF_GRADES) {
  set ::env(SPEED_GRADE) $grade
  foreach mode {func bist shift} {
    read_sdc -mode ${mode}_$grade constraints/$mode.sdc
    write_sdc -mode ${mode}_$grade $handoff_dir/$top.$mode.$grade.sdc
  }
}

# netlists: logic only, and every cell with its supply connections
set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner bondpad_70x70}
write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_physical.v

write_abstract_lef $handoff_dir/$top.lef
