name,figure,value
kalimba_lod,bench_cached_hits_per_cycle,1
kalimba_lod,bench_hit_latency_cycles,17
kalimba_lod,bench_lanes,6
kalimba_lod,bench_miss_vertices_per_cycle,26.71
kalimba_lod,bench_node_latency_cycles,2
kalimba_lod,bench_workload_end_ns,5196
kalimba_lod,bench_workload_start_ns,926
kalimba_lod,cell_area_um2,20758.2
kalimba_lod,core_area_um2,58219.7
kalimba_lod,die_area_um2,59295.1
kalimba_lod,excepted_endpoints,428
kalimba_lod,exceptions,13
kalimba_lod,hold_slack_ns,0.004342
kalimba_lod,max_delays_ns,13.566
kalimba_lod,miss_vertices_per_lane_cycle,4.45167
kalimba_lod,period_ns,0.709
kalimba_lod,power_mw,178.975
kalimba_lod,setup_slack_ns,0.019009
kalimba_lod,synth_cells,92347
kalimba_lod,timed_endpoints,132484
kalimba_lod,wire_length_um,1.57665e+06
