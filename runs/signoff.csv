name,figure,value
albiorix_ifec,bench_codewords_per_cycle,2
albiorix_ifec,bench_cycles,3607
albiorix_ifec,bench_latency_cycles,398
albiorix_ifec,bench_workload_end_ns,2968.86
albiorix_ifec,bench_workload_start_ns,1521.6
albiorix_ifec,cell_area_um2,11362.7
albiorix_ifec,core_area_um2,24223.8
albiorix_ifec,die_area_um2,25614.1
albiorix_ifec,excepted_endpoints,756
albiorix_ifec,exceptions,17
albiorix_ifec,hold_slack_ns,0.006187
albiorix_ifec,max_delays_ns,0.941
albiorix_ifec,period_ns,0.941
albiorix_ifec,power_mw,63.0634
albiorix_ifec,setup_slack_ns,0.005535
albiorix_ifec,synth_cells,72962
albiorix_ifec,timed_endpoints,69557
albiorix_ifec,wire_length_um,549676
albiorix_ifec-r11,bench_codewords_per_cycle,2
albiorix_ifec-r11,bench_cycles,3607
albiorix_ifec-r11,bench_latency_cycles,398
albiorix_ifec-r11,bench_workload_end_ns,2968.86
albiorix_ifec-r11,bench_workload_start_ns,1521.6
albiorix_ifec-r11,cell_area_um2,10910.8
albiorix_ifec-r11,core_area_um2,24223.8
albiorix_ifec-r11,die_area_um2,25614.1
albiorix_ifec-r11,excepted_endpoints,760
albiorix_ifec-r11,exceptions,19
albiorix_ifec-r11,hold_slack_ns,0.00414
albiorix_ifec-r11,max_delays_ns,0.941
albiorix_ifec-r11,period_ns,0.941
albiorix_ifec-r11,power_mw,61.7498
albiorix_ifec-r11,setup_slack_ns,0.00906
albiorix_ifec-r11,synth_cells,71199
albiorix_ifec-r11,timed_endpoints,68700
albiorix_ifec-r11,wire_length_um,521122
