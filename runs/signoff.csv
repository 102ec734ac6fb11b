name,figure,value
mci_chip,bench_fetch_latency_cycles,10
mci_chip,bench_idle_end_ns,392012
mci_chip,bench_idle_start_ns,16012
mci_chip,bench_line_cycles,1121
mci_chip,bench_passthrough_end_ns,385892
mci_chip,bench_passthrough_start_ns,173672
mci_chip,bench_stopping_end_ns,439712
mci_chip,bench_stopping_start_ns,239712
mci_chip,bench_workload_end_ns,385892
mci_chip,bench_workload_start_ns,173672
mci_chip,cell_area_um2,848214
mci_chip,core_area_um2,7.76123e+06
mci_chip,die_area_um2,1.296e+07
mci_chip,excepted_endpoints,1110
mci_chip,exceptions,23
mci_chip,hold_slack_ns,0.133969
mci_chip,max_delays_ns,9.615
mci_chip,multicycles,-1
mci_chip,period_ns,9.615
mci_chip,power_mw,74.6141
mci_chip,setup_slack_ns,0.179481
mci_chip,synth_cells,31423
mci_chip,timed_endpoints,52085
mci_chip,wire_length_um,4.41727e+06
mci_chip_eco1,bench_fetch_latency_cycles,10
mci_chip_eco1,bench_idle_end_ns,392012
mci_chip_eco1,bench_idle_start_ns,16012
mci_chip_eco1,bench_line_cycles,1121
mci_chip_eco1,bench_passthrough_end_ns,385892
mci_chip_eco1,bench_passthrough_start_ns,173672
mci_chip_eco1,bench_stopping_end_ns,439712
mci_chip_eco1,bench_stopping_start_ns,239712
mci_chip_eco1,bench_workload_end_ns,385892
mci_chip_eco1,bench_workload_start_ns,173672
mci_chip_eco1,cell_area_um2,848606
mci_chip_eco1,core_area_um2,7.76123e+06
mci_chip_eco1,die_area_um2,1.296e+07
mci_chip_eco1,excepted_endpoints,1110
mci_chip_eco1,exceptions,23
mci_chip_eco1,hold_slack_ns,0.133969
mci_chip_eco1,max_delays_ns,9.615
mci_chip_eco1,multicycles,-1
mci_chip_eco1,period_ns,9.615
mci_chip_eco1,power_mw,74.6273
mci_chip_eco1,setup_slack_ns,0.179481
mci_chip_eco1,synth_cells,31464
mci_chip_eco1,timed_endpoints,52085
mci_chip_eco1,wire_length_um,4.41973e+06
mci_chip_eco2,bench_fetch_latency_cycles,10
mci_chip_eco2,bench_idle_end_ns,392012
mci_chip_eco2,bench_idle_start_ns,16012
mci_chip_eco2,bench_line_cycles,1135
mci_chip_eco2,bench_passthrough_end_ns,545852
mci_chip_eco2,bench_passthrough_start_ns,333632
mci_chip_eco2,bench_stopping_end_ns,439712
mci_chip_eco2,bench_stopping_start_ns,239712
mci_chip_eco2,bench_workload_end_ns,545852
mci_chip_eco2,bench_workload_start_ns,333632
mci_chip_eco2,cell_area_um2,877444
mci_chip_eco2,core_area_um2,7.76123e+06
mci_chip_eco2,die_area_um2,1.296e+07
mci_chip_eco2,excepted_endpoints,1156
mci_chip_eco2,exceptions,23
mci_chip_eco2,hold_slack_ns,0.100374
mci_chip_eco2,max_delays_ns,9.615
mci_chip_eco2,multicycles,-1
mci_chip_eco2,period_ns,9.615
mci_chip_eco2,power_mw,75.577
mci_chip_eco2,setup_slack_ns,0.299296
mci_chip_eco2,synth_cells,31602
mci_chip_eco2,timed_endpoints,52295
mci_chip_eco2,wire_length_um,4.56271e+06
