# functional mode: test pins held off
# test_mode and scan_en are strapped low on the board outside scan test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
source constraints/analysis.sdc
