name,figure,value
reconstructor,bench_cycles_per_event,491
reconstructor,bench_workload_steady_end_ns,229184
reconstructor,bench_workload_steady_start_ns,173605
reconstructor,cell_area_um2,831944
reconstructor,core_area_um2,4.31771e+06
reconstructor,die_area_um2,4.37238e+06
reconstructor,excepted_endpoints,1112
reconstructor,exceptions,19
reconstructor,hold_slack_ns,-1.41051
reconstructor,max_delays_ns,9.433
reconstructor,period_ns,9.433
reconstructor,power_mw,116.96
reconstructor,setup_slack_ns,-12.3918
reconstructor,synth_cells,44943
reconstructor,timed_endpoints,59906
reconstructor,wire_length_um,4.58081e+06
