name,figure,value
reconstructor,bench_cycles_per_event,491
reconstructor,bench_workload_steady_end_ns,229184
reconstructor,bench_workload_steady_start_ns,173605
reconstructor,cell_area_um2,830652
reconstructor,core_area_um2,4.27653e+06
reconstructor,die_area_um2,4.30577e+06
reconstructor,excepted_endpoints,1120
reconstructor,exceptions,18
reconstructor,hold_slack_ns,0.041894
reconstructor,max_delays_ns,9.433
reconstructor,period_ns,9.433
reconstructor,power_mw,113.78
reconstructor,setup_slack_ns,0.66296
reconstructor,synth_cells,45304
reconstructor,timed_endpoints,71282
reconstructor,wire_length_um,3.82959e+06
