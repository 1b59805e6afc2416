name,figure,value
batiste_fmt,bench_strobe_to_edge_cycles,5
batiste_fmt,bench_vectors_per_cycle,1
batiste_fmt,bench_workload_end_ns,190204
batiste_fmt,bench_workload_start_ns,18275
batiste_fmt,cell_area_um2,648519
batiste_fmt,core_area_um2,2.4112e+06
batiste_fmt,die_area_um2,2.53339e+06
batiste_fmt,excepted_endpoints,13384
batiste_fmt,exceptions,16
batiste_fmt,hold_slack_ns,0.044103
batiste_fmt,max_delays_ns,48.5
batiste_fmt,period_ns,8.5
batiste_fmt,power_mw,41.0118
batiste_fmt,setup_slack_ns,0.246607
batiste_fmt,synth_cells,17810
batiste_fmt,timed_endpoints,41267
batiste_fmt,wire_length_um,2.84989e+06
