name,figure,value
pseq_chip,bench_capture_gap_vectors,0
pseq_chip,bench_pass_fail_latency_cycles,3.8
pseq_chip,bench_underruns,0
pseq_chip,bench_vector_cycles,20080
pseq_chip,bench_vectors,10040
pseq_chip,cell_area_um2,775563
pseq_chip,core_area_um2,6.35358e+06
pseq_chip,core_cycles_per_vector,2
pseq_chip,core_power_mw,10.7231
pseq_chip,die_area_um2,1.05041e+07
pseq_chip,excepted_endpoints,916
pseq_chip,exceptions,19
pseq_chip,hold_slack_ns,0.116766
pseq_chip,max_delays_ns,15
pseq_chip,multicycles,3
pseq_chip,period_ns,10
pseq_chip,power_mw,38.9389
pseq_chip,setup_slack_ns,0.466069
pseq_chip,synth_cells,22694
pseq_chip,timed_endpoints,76309
pseq_chip,wire_length_um,3.01997e+06
pseq_chip,worst_hold_slack_ns,0.116766
pseq_chip,worst_setup_slack_ns,0.466069
pseq_chip_eco1,bench_capture_gap_vectors,0
pseq_chip_eco1,bench_pass_fail_latency_cycles,3.8
pseq_chip_eco1,bench_underruns,0
pseq_chip_eco1,bench_vector_cycles,20080
pseq_chip_eco1,bench_vectors,10040
pseq_chip_eco1,cell_area_um2,770256
pseq_chip_eco1,core_area_um2,6.35358e+06
pseq_chip_eco1,core_cycles_per_vector,2
pseq_chip_eco1,die_area_um2,1.05041e+07
pseq_chip_eco1,excepted_endpoints,1120
pseq_chip_eco1,exceptions,19
pseq_chip_eco1,hold_slack_ns,0.058515
pseq_chip_eco1,max_delays_ns,15
pseq_chip_eco1,multicycles,3
pseq_chip_eco1,period_ns,10
pseq_chip_eco1,power_mw,62.1958
pseq_chip_eco1,setup_slack_ns,0.349798
pseq_chip_eco1,synth_cells,32673
pseq_chip_eco1,timed_endpoints,75347
pseq_chip_eco1,wire_length_um,3.07938e+06
pseq_chip_eco2,bench_capture_gap_vectors,0
pseq_chip_eco2,bench_pass_fail_latency_cycles,3.8
pseq_chip_eco2,bench_underruns,0
pseq_chip_eco2,bench_vector_cycles,20080
pseq_chip_eco2,bench_vectors,10040
pseq_chip_eco2,cell_area_um2,775563
pseq_chip_eco2,core_area_um2,6.35358e+06
pseq_chip_eco2,core_cycles_per_vector,2
pseq_chip_eco2,core_power_mw,10.732
pseq_chip_eco2,die_area_um2,1.05041e+07
pseq_chip_eco2,excepted_endpoints,916
pseq_chip_eco2,exceptions,19
pseq_chip_eco2,hold_slack_ns,0.116745
pseq_chip_eco2,max_delays_ns,15
pseq_chip_eco2,multicycles,3
pseq_chip_eco2,period_ns,10
pseq_chip_eco2,power_mw,38.9479
pseq_chip_eco2,setup_slack_ns,0.465786
pseq_chip_eco2,synth_cells,22676
pseq_chip_eco2,timed_endpoints,76335
pseq_chip_eco2,wire_length_um,3.02461e+06
pseq_chip_eco2,worst_hold_slack_ns,0.116745
pseq_chip_eco2,worst_setup_slack_ns,0.465786
