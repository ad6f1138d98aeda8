# Delay that an unbuffered ECO wire adds behind the weakest spare output at the slow corner:
# the wire's capacitance at the driver and the slower edge at a drive-1 NAND gate, timed, and
# the wire's own resistance as r c L^2 / 2. Run with sta from the project's root.
source flow/settings.tcl
read_liberty [lindex $slow_libs 0]

set netlist [file join [pwd] build spare_wire_delay.v]
file mkdir [file dirname $netlist]
set file [open $netlist w]
puts $file {module spare_wire (input a, input b, input c, output y, output z);
  wire driven, wire_end, received, buffer_driven, buffered, buffer_end, buffer_received;
  sg13g2_inv_2 u_source (.A(a), .Y(driven));
  sg13g2_nor2_2 u_spare (.A(driven), .B(b), .Y(wire_end));
  sg13g2_nand2_1 u_receiver (.A(wire_end), .B(b), .Y(received));
  sg13g2_inv_1 u_next (.A(received), .Y(y));
  sg13g2_inv_2 u_buffer_source (.A(c), .Y(buffer_driven));
  sg13g2_nor2_2 u_buffered_spare (.A(buffer_driven), .B(b), .Y(buffered));
  sg13g2_buf_4 u_buffer (.A(buffered), .X(buffer_end));
  sg13g2_nand2_1 u_buffer_receiver (.A(buffer_end), .B(b), .Y(buffer_received));
  sg13g2_inv_1 u_buffer_next (.A(buffer_received), .Y(z));
endmodule}
close $file
read_verilog $netlist
link_design spare_wire

create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 0.174 [all_inputs]
set_load 0.005 [get_ports {y z}]

# the platform's signal wire figures, ohm/um and pF/um
set wire_ohms 2.07259
set wire_pf 1.73072e-4
proc arrival {{from a} {to y}} {
  return [expr {10.0 - [get_property [find_timing_paths -from [get_ports $from] -to [get_ports $to]] slack]}]
}
set_load 0 [get_nets wire_end]
set bare [arrival]
foreach length {440 550 650 700 750} {
  set_load [expr {$wire_pf * $length}] [get_nets wire_end]
  set loaded [expr {[arrival] - $bare}]
  set resistive [expr {$wire_ohms * $wire_pf * 1e-3 * $length * $length / 2.0}]
  puts [format "%4d um: %.3f ns from capacitance, %.3f ns from resistance, %.3f ns in all" \
    $length $loaded $resistive [expr {$loaded + $resistive}]]
}

# On the 2K die a wire beyond 650 um is driven from the cluster's buf_4: the wire's share of the
# buffered path, and the buffer's own delay against the spare's output alone.
set_load 0 [get_nets buffer_end]
set buffered_bare [arrival c z]
foreach length {650 750} {
  set_load [expr {$wire_pf * $length}] [get_nets buffer_end]
  set loaded [expr {[arrival c z] - $buffered_bare}]
  set resistive [expr {$wire_ohms * $wire_pf * 1e-3 * $length * $length / 2.0}]
  puts [format "%4d um: behind buf_4, %.3f ns from capacitance, %.3f ns from resistance, %.3f ns in all, %.3f ns with the buffer" \
    $length $loaded $resistive [expr {$loaded + $resistive}] [expr {$loaded + $resistive + $buffered_bare - $bare}]]
}
