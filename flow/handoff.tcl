source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# one corner in a session, so that its timing view carries only its own delays
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script

# parasitics of the final wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff_dir/$top.$corner.spef
read_spef $handoff_dir/$top.$corner.spef

write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} \
    $handoff_dir/$top.v
  write_abstract_lef $handoff_dir/$top.lef
  write_sdc $handoff_dir/$top.sdc
}
