name,figure,value
kalimba_lod,bench_cached_hits_per_cycle,1
kalimba_lod,bench_hit_latency_cycles,17
kalimba_lod,bench_lanes,6
kalimba_lod,bench_miss_vertices_per_cycle,26.71
kalimba_lod,bench_node_latency_cycles,2
kalimba_lod,bench_workload_end_ns,5176
kalimba_lod,bench_workload_start_ns,915
kalimba_lod,cell_area_um2,20649.9
kalimba_lod,core_area_um2,58219.7
kalimba_lod,die_area_um2,59295.1
kalimba_lod,excepted_endpoints,432
kalimba_lod,exceptions,13
kalimba_lod,hold_slack_ns,0.00834
kalimba_lod,max_delays_ns,13.566
kalimba_lod,miss_vertices_per_lane_cycle,4.45167
kalimba_lod,period_ns,0.709
kalimba_lod,power_mw,179.403
kalimba_lod,setup_slack_ns,0.021932
kalimba_lod,synth_cells,92878
kalimba_lod,timed_endpoints,133000
kalimba_lod,wire_length_um,1.58263e+06
