# vector pins against the clk pin
# The tester times the vector pins against the clk pin's edge, which the vector clocks' gates
# follow by about 0.5 ns at the slow corner. These virtual clocks carry the same windows from the
# pin's own vector edges, so that the flow repairs to both and make pin-frame checks the layout.
create_clock -name vec_pin -period $vector_period -waveform [list 0.0 [expr {$clk_period / 2.0}]]
create_clock -name vec_mid_pin -period $vector_period -waveform [list $clk_period [expr {1.5 * $clk_period}]]
set_clock_uncertainty -setup 0.3 [get_clocks {vec_pin vec_mid_pin}]
set_clock_uncertainty -hold 0.05 [get_clocks {vec_pin vec_mid_pin}]

set_input_delay -clock vec_pin -min 2.0 -add_delay $compare_pins
set_input_delay -clock vec_pin -max 12.0 -add_delay $compare_pins
set_input_delay -clock vec_mid_pin -min 2.0 -add_delay $compare_pins
set_input_delay -clock vec_mid_pin -max 12.0 -add_delay $compare_pins
set_output_delay -clock vec_pin -min -2.0 -add_delay $drive_pins
set_output_delay -clock vec_pin -max $drive_budget -add_delay $drive_pins
set_output_delay -clock vec_mid_pin -min -2.0 -add_delay $drive_pins
set_output_delay -clock vec_mid_pin -max $drive_budget -add_delay $drive_pins

# the cross-phase paths of ports.sdc, for these edges
set_false_path -from [get_cells u_core.u_vector_io.start_flop*] -through $drive_pads -to [get_clocks vec_mid_pin]
set_false_path -from [get_cells u_core.u_vector_io.mid_flop*] -through $drive_pads -to [get_clocks vec_pin]
set_false_path -from [get_clocks vec_mid_pin] -to [get_cells u_core.u_vector_io.cmp_start*]
set_false_path -from [get_clocks vec_pin] -to [get_cells u_core.u_vector_io.cmp_mid*]
