name,figure,value
batiste_fmt,bench_strobe_to_edge_cycles,5
batiste_fmt,bench_vectors_per_cycle,1
batiste_fmt,bench_workload_end_ns,179128
batiste_fmt,bench_workload_start_ns,18000
batiste_fmt,cell_area_um2,654340
batiste_fmt,core_area_um2,2.4112e+06
batiste_fmt,die_area_um2,2.53339e+06
batiste_fmt,excepted_endpoints,13459
batiste_fmt,exceptions,17
batiste_fmt,hold_slack_ns,0.045414
batiste_fmt,max_delays_ns,66
batiste_fmt,period_ns,8
batiste_fmt,power_mw,44.1337
batiste_fmt,setup_slack_ns,0.241578
batiste_fmt,synth_cells,17971
batiste_fmt,timed_endpoints,41599
batiste_fmt,wire_length_um,2.69161e+06
