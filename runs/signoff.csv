name,figure,value
trf_lane,bench_records_per_kcycle,994
trf_lane,cell_area_um2,10720
trf_lane,core_area_um2,21217.1
trf_lane,die_area_um2,21887.3
trf_lane,excepted_endpoints,0
trf_lane,exceptions,2
trf_lane,hold_slack_ns,0.005542
trf_lane,period_ns,1
trf_lane,power_mw,33.2944
trf_lane,setup_slack_ns,0.005263
trf_lane,synth_cells,69745
trf_lane,timed_endpoints,54670
trf_lane,wire_length_um,458354
trf_top,bench_latency_cycles,13
trf_top,bench_records_per_kcycle,3951
trf_top,cell_area_um2,6913.41
trf_top,core_area_um2,121022
trf_top,die_area_um2,122669
trf_top,excepted_endpoints,576
trf_top,exceptions,10
trf_top,hold_slack_ns,0.003723
trf_top,max_delays_ns,11
trf_top,period_ns,1
trf_top,power_mw,155.424
trf_top,setup_slack_ns,0.033083
trf_top,synth_cells,43446
trf_top,timed_endpoints,41131
trf_top,wire_length_um,437530
