source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# One corner in a session, so that its timing view carries only its own delays. With both
# loaded, the fast view takes the slow corner's delays.
set libraries [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach library $libraries {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script

# parasitics of the final wires
# The kit's pattern rules give one extraction. Each corner's parasitics scale its capacitance by
# the spread that sign-off's corner parasitics carry; resistance is left as extracted.
set corner_cap_scale {slow 1.12 fast 0.88}
extract_parasitics -ext_model_file $extraction_rules
set spef $handoff_dir/$top.$corner.spef
write_spef $spef.raw
set file [open $spef.raw]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_cap_scale $corner] PF" text] != 1} {
  error "$spef.raw has no C_UNIT line of 1 PF"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
file delete $spef.raw
read_spef $spef

# timing model of the chip, and delays for the netlist simulations
write_timing_model -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
write_sdf -compute_unused_arcs $handoff_dir/$top.$corner.sdf
