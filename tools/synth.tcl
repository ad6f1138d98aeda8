source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach library $slow_libs {
  read_liberty $library
}
read_lef -tech $tech_lef

set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# registers stay as written, so that the rtl check and eqcheck pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set sources {}
set list_file [open $::env(SOURCE_LIST)]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [file join $::env(SOURCE_ROOT) [string trim $line]]
  }
}
close $list_file
# the die's defines from its design file, none for the standard die
set define_args {}
foreach define [split [string trim $::env(SYNTH_DEFINES)]] {
  lappend define_args -define $define
}
read_rtl -top $top {*}$define_args {*}$sources
link_design $top

# every pad stays, also scan_en, which nothing reads until the scan flops are in
set pads {}
foreach side {south east north west} {
  foreach segment $pad_segments($side) {
    lappend pads {*}[lindex $segment 2]
  }
}
set_dont_touch $pads

# Spare cells and the revision's tie cells stay as written, with their tie nets unbuffered, so
# that no spare is merged or dropped and no revision bit is folded into the read logic.
set spare_cells [get_cells -hierarchical {*spare_* *revision_*} -filter "ref_name =~ sg13g2_*"]
set_dont_touch $spare_cells
set_dont_touch [get_nets -hierarchical {*spare_*tie_* *revision_cells*high *revision_cells*low}]
puts "spare and revision cells kept: [llength $spare_cells]"

read_sdc $::env(SDC)

synthesize -stages $::env(SYNTH_DIR)/stages

write_netlist $::env(SYNTH_DIR)/$top.v
report_cell_usage
report_results
report_checks -path_count 5
