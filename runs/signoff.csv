name,figure,value
reconstructor,bench_cycles_per_event,491
reconstructor,bench_workload_steady_end_ns,229184
reconstructor,bench_workload_steady_start_ns,173605
reconstructor,cell_area_um2,830255
reconstructor,core_area_um2,4.27653e+06
reconstructor,die_area_um2,4.30577e+06
reconstructor,excepted_endpoints,1116
reconstructor,exceptions,18
reconstructor,hold_slack_ns,0.048575
reconstructor,max_delays_ns,9.433
reconstructor,period_ns,9.433
reconstructor,power_mw,114.205
reconstructor,setup_slack_ns,0.368757
reconstructor,synth_cells,45441
reconstructor,timed_endpoints,71040
reconstructor,wire_length_um,3.8144e+06
