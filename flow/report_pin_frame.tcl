source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(PIN_CORNER)
set report $::env(PIN_REPORT)

# functional mode of one grade at one corner, on sign-off's parasitics, with the vector pins'
# windows also counted from the clk pin's edges
foreach library [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $library
}
read_db $build_dir/pnr/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source constraints/pin_frame.sdc

# PIN_FRAME_EXTRA tightens both windows, to show the check failing
if {[info exists ::env(PIN_FRAME_EXTRA)]} {
  set extra $::env(PIN_FRAME_EXTRA)
  foreach clock {vec_pin vec_mid_pin} {
    set_output_delay -clock $clock -max [expr {$drive_budget + $extra}] -add_delay $drive_pins
    set_input_delay -clock $clock -min [expr {2.0 + $extra}] -add_delay $compare_pins
  }
}
read_spef $::env(PIN_SPEF)

set pin_clocks [get_clocks {vec_pin vec_mid_pin}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $report w]
set failed 0
foreach {label direction pins} [list drive -to $drive_pins compare -from $compare_pins] {
  if {$direction eq "-to"} {
    set paths [find_timing_paths -through $pins -to $pin_clocks -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $pin_clocks -through $pins -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    error "no $label path against the clk pin's edges"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  puts $out [format "%-8s %-4s slack %7.3f ns  %s" $label $delay $slack [get_full_name [get_property $worst endpoint]]]
  if {$slack < 0} {
    set failed 1
  }
}
close $out
if {$failed} {
  error "a vector pin misses its window against the clk pin's edge"
}
