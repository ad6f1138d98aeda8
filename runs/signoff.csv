name,figure,value
pseq_chip,bench_capture_gap_vectors,0
pseq_chip,bench_pass_fail_latency_cycles,4.54
pseq_chip,bench_underruns,0
pseq_chip,bench_vector_cycles,20080
pseq_chip,bench_vectors,10040
pseq_chip,cell_area_um2,750341
pseq_chip,core_area_um2,6.35358e+06
pseq_chip,core_cycles_per_vector,2
pseq_chip,core_power_mw,10.5286
pseq_chip,die_area_um2,1.05041e+07
pseq_chip,excepted_endpoints,942
pseq_chip,exceptions,19
pseq_chip,hold_slack_ns,0.096123
pseq_chip,max_delays_ns,15
pseq_chip,multicycles,3
pseq_chip,period_ns,10
pseq_chip,power_mw,38.7435
pseq_chip,setup_slack_ns,0.99108
pseq_chip,synth_cells,22862
pseq_chip,timed_endpoints,76463
pseq_chip,wire_length_um,2.97648e+06
pseq_chip,worst_hold_slack_ns,0.096123
pseq_chip,worst_setup_slack_ns,0.99108
pseq_chip_125,bench_capture_gap_vectors,0
pseq_chip_125,bench_pass_fail_latency_cycles,4.42
pseq_chip_125,bench_underruns,0
pseq_chip_125,bench_vector_cycles,20080
pseq_chip_125,bench_vectors,10040
pseq_chip_125,cell_area_um2,750341
pseq_chip_125,core_area_um2,6.35358e+06
pseq_chip_125,core_cycles_per_vector,2
pseq_chip_125,core_power_mw,12.7972
pseq_chip_125,die_area_um2,1.05041e+07
pseq_chip_125,excepted_endpoints,942
pseq_chip_125,exceptions,19
pseq_chip_125,hold_slack_ns,0.096123
pseq_chip_125,max_delays_ns,13
pseq_chip_125,multicycles,3
pseq_chip_125,period_ns,8
pseq_chip_125,power_mw,45.4794
pseq_chip_125,setup_slack_ns,0.230979
pseq_chip_125,synth_cells,22862
pseq_chip_125,timed_endpoints,76463
pseq_chip_125,wire_length_um,2.97648e+06
pseq_chip_125,worst_hold_slack_ns,0.096123
pseq_chip_2k,bench_capture_gap_vectors,0
pseq_chip_2k,bench_pass_fail_latency_cycles,4.54
pseq_chip_2k,bench_underruns,0
pseq_chip_2k,bench_vector_cycles,20080
pseq_chip_2k,bench_vectors,10040
pseq_chip_2k,cell_area_um2,757229
pseq_chip_2k,core_area_um2,1.03145e+07
pseq_chip_2k,core_cycles_per_vector,2
pseq_chip_2k,die_area_um2,1.54685e+07
pseq_chip_2k,excepted_endpoints,902
pseq_chip_2k,exceptions,19
pseq_chip_2k,hold_slack_ns,0.111991
pseq_chip_2k,max_delays_ns,15
pseq_chip_2k,multicycles,3
pseq_chip_2k,period_ns,10
pseq_chip_2k,power_mw,38.9557
pseq_chip_2k,setup_slack_ns,0.519289
pseq_chip_2k,synth_cells,23166
pseq_chip_2k,timed_endpoints,77339
pseq_chip_2k,wire_length_um,3.071e+06
pseq_chip_2k,worst_hold_slack_ns,0.111991
pseq_chip_2k,worst_setup_slack_ns,0.519289
