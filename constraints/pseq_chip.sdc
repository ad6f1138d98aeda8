# implementation constraints
# Functional mode with scan_en left free, so that synthesis and layout also repair the scan
# shift paths, which run on clk.
set_case_analysis 0 [get_ports test_mode]

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/pin_frame.sdc

# scan_en changes only in scan test, where clk runs at 50 ns, so its paths get five core
# clock cycles here and the tester's window of shift mode.
set_input_delay -clock clk -min 2.0 [get_ports scan_en]
set_input_delay -clock clk -max 12.0 [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

# In scan test every flop runs on clk through the test clock muxes, so scan_en never meets
# ld_clk or spi_sclk. Its paths to those domains exist only in this functional view, where
# the crossing bounds would otherwise catch them.
set_false_path -from [get_ports scan_en] -to [get_clocks {ld_clk spi_sclk}]

source constraints/analysis.sdc
