# implementation constraints
# Functional mode with scan_en left free, so that synthesis and layout also repair the scan
# shift paths, which run on clk.
set_case_analysis 0 [get_ports test_mode]

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc

# scan_en changes only in scan test, where clk runs at 50 ns, so its paths get five core
# clock cycles here and the tester's window of shift mode.
set_input_delay -clock clk -min 2.0 [get_ports scan_en]
set_input_delay -clock clk -max 12.0 [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]

source constraints/analysis.sdc
