# scan test mode
# test_mode is strapped high for the whole test: the test clock muxes put every flop on clk, the
# vector clock gates are held open and resets come straight from rst_n. scan_en is left free,
# so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_input_transition 1.0 [all_inputs]

# tester pins
# In scan test the tester drives and strobes every signal pin on the scan clock. Inputs change
# 2 ns to 12 ns after the clock pin's edge, and outputs change no earlier than 2 ns after it and
# settle 8 ns before the next edge.
set tester_inputs [get_ports {ch_compare[*] par_compare[*] ld_data[*] ld_valid spi_cs_n spi_mosi rst_n scan_en}]
set tester_outputs [get_ports {ch_drive[*] par_drive[*] ld_credit spi_miso pass_fail busy}]

set_input_delay -clock clk -min 2.0 $tester_inputs
set_input_delay -clock clk -max 12.0 $tester_inputs
set_output_delay -clock clk -min -2.0 $tester_outputs
set_output_delay -clock clk -max 8.0 $tester_outputs

set_load 10.0 [get_ports {ch_drive[*] par_drive[*]}]
set_load 5.0 [get_ports {ld_credit spi_miso pass_fail busy}]

source constraints/analysis.sdc
