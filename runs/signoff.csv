name,figure,value
batiste_fmt,bench_strobe_to_edge_cycles,5
batiste_fmt,bench_vectors_per_cycle,1
batiste_fmt,bench_workload_end_ns,190834
batiste_fmt,bench_workload_start_ns,18428
batiste_fmt,cell_area_um2,648519
batiste_fmt,core_area_um2,2.4112e+06
batiste_fmt,die_area_um2,2.53339e+06
batiste_fmt,excepted_endpoints,13393
batiste_fmt,exceptions,17
batiste_fmt,hold_slack_ns,0.044131
batiste_fmt,max_delays_ns,67
batiste_fmt,period_ns,8.5
batiste_fmt,power_mw,41.0896
batiste_fmt,setup_slack_ns,0.246704
batiste_fmt,synth_cells,17884
batiste_fmt,timed_endpoints,41275
batiste_fmt,wire_length_um,2.85516e+06
