# board edges at the input pads
set_input_transition 1.0 [all_inputs]

# vector pins
# Every pin is timed against both vector clocks, because its timing set picks the edge it uses.
# The specification's windows count from the vector clocks' own edges, at the gates' outputs.
# pin_frame.sdc adds the same windows against the clk pin's edges for the flow and its own check.
set drive_pins [get_ports {ch_drive[*] par_drive[*]}]
set compare_pins [get_ports {ch_compare[*] par_compare[*]}]

set_input_delay -clock vec_clk -min 2.0 $compare_pins
set_input_delay -clock vec_clk -max 12.0 $compare_pins
set_input_delay -clock vec_clk_mid -min 2.0 -add_delay $compare_pins
set_input_delay -clock vec_clk_mid -max 12.0 -add_delay $compare_pins

# The tester takes a drive pin 12 ns after the vector edge, so the budget is the vector period
# less 12 ns: 8 ns at 100 MHz and 4 ns at 125 MHz.
set drive_budget [expr {$vector_period - 12.0}]
set_output_delay -clock vec_clk -min -2.0 $drive_pins
set_output_delay -clock vec_clk -max $drive_budget $drive_pins
set_output_delay -clock vec_clk_mid -min -2.0 -add_delay $drive_pins
set_output_delay -clock vec_clk_mid -max $drive_budget -add_delay $drive_pins

set_load 10.0 $drive_pins

# cross-phase paths
set drive_pads [get_pins {u_pad_ch_drive_*/c2p u_pad_par_drive_*/c2p}]

# A pin transition is launched by one phase's flop and judged against that phase's edge, and the
# timing sets are static while patterns run (asserted by the testbench). So a start flop is never
# judged against the mid-vector edge at the pin, nor a mid flop against the vector start, and
# each strobe flop, which takes nothing but its compare pin, only against the input delay of its
# own phase.
set_false_path -from [get_cells u_core.u_vector_io.start_flop*] -through $drive_pads -to [get_clocks vec_clk_mid]
set_false_path -from [get_cells u_core.u_vector_io.mid_flop*] -through $drive_pads -to [get_clocks vec_clk]
set_false_path -from [get_clocks vec_clk_mid] -to [get_cells u_core.u_vector_io.cmp_start*]
set_false_path -from [get_clocks vec_clk] -to [get_cells u_core.u_vector_io.cmp_mid*]

# load port
set load_inputs [get_ports {ld_data[*] ld_valid}]

set_input_delay -clock ld_clk -min 0.0 $load_inputs
set_input_delay -clock ld_clk -max 4.5 $load_inputs

set_output_delay -clock ld_clk -min 0.0 [get_ports ld_credit]
set_output_delay -clock ld_clk -max 4.5 [get_ports ld_credit]
set_load 5.0 [get_ports ld_credit]

# Each credit frame bit is held for three ld_clk cycles and the board samples it in the second,
# so setup gets two cycles and hold stays at the launch edge. The testbench asserts that
# ld_credit changes only at three-cycle bit boundaries.
set_multicycle_path -setup 2 -to [get_ports ld_credit]
set_multicycle_path -hold 1 -to [get_ports ld_credit]

# spi slave
set spi_inputs [get_ports {spi_cs_n spi_mosi}]

set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_input_delay -clock spi_sclk -max 18.0 $spi_inputs

set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_load 5.0 [get_ports spi_miso]

# status pins
# The board's window is the same at both grades, so pass_fail and busy must reach their pins
# within the core period less 2.6 ns of the clk pin's edge.
set status_pins [get_ports {pass_fail busy}]

set_output_delay -clock clk -min 0.0 $status_pins
set_output_delay -clock clk -max 2.6 $status_pins
set_load 5.0 $status_pins

# chip reset
# The board releases rst_n 2 to 6 ns after a clk edge, and the release is timed at the pin, so
# that every reset leaves the same vector phase.
set_input_delay -clock clk -min 2.0 [get_ports rst_n]
set_input_delay -clock clk -max 6.0 [get_ports rst_n]
