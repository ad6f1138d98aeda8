# Delay that an unbuffered ECO wire adds behind the weakest spare output at the slow corner:
# the wire's capacitance at the driver and the slower edge at a drive-1 NAND gate, timed, and
# the wire's own resistance as r c L^2 / 2. Run with sta from the project's root.
source flow/settings.tcl
read_liberty [lindex $slow_libs 0]

set netlist [file join [pwd] build spare_wire_delay.v]
file mkdir [file dirname $netlist]
set file [open $netlist w]
puts $file {module spare_wire (input a, input b, output y);
  wire driven, wire_end, received;
  sg13g2_inv_2 u_source (.A(a), .Y(driven));
  sg13g2_nor2_2 u_spare (.A(driven), .B(b), .Y(wire_end));
  sg13g2_nand2_1 u_receiver (.A(wire_end), .B(b), .Y(received));
  sg13g2_inv_1 u_next (.A(received), .Y(y));
endmodule}
close $file
read_verilog $netlist
link_design spare_wire

create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 0.174 [all_inputs]
set_load 0.005 [get_ports y]

# the platform's signal wire figures, ohm/um and pF/um
set wire_ohms 2.07259
set wire_pf 1.73072e-4
proc arrival {} {
  return [expr {10.0 - [get_property [find_timing_paths -from [get_ports a] -to [get_ports y]] slack]}]
}
set_load 0 [get_nets wire_end]
set bare [arrival]
foreach length {440 550 650 700} {
  set_load [expr {$wire_pf * $length}] [get_nets wire_end]
  set loaded [expr {[arrival] - $bare}]
  set resistive [expr {$wire_ohms * $wire_pf * 1e-3 * $length * $length / 2.0}]
  puts [format "%4d um: %.3f ns from capacitance, %.3f ns from resistance, %.3f ns in all" \
    $length $loaded $resistive [expr {$loaded + $resistive}]]
}
