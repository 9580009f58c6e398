name,figure,value
gsoa,bench_latency_cycles,6
gsoa,bench_setup_triangles_per_cycle,1
gsoa,cell_area_um2,800.311
gsoa,core_area_um2,50580.9
gsoa,die_area_um2,51097.7
gsoa,excepted_endpoints,238
gsoa,exceptions,15
gsoa,hold_slack_ns,0.008505
gsoa,max_delays_ns,0.889
gsoa,period_ns,0.889
gsoa,power_mw,77.15
gsoa,setup_slack_ns,0.018565
gsoa,synth_cells,2260
gsoa,timed_endpoints,10595
gsoa,wire_length_um,173891
gsoa_eco_a,bench_latency_cycles,6
gsoa_eco_a,bench_setup_triangles_per_cycle,1
gsoa_eco_a,cell_area_um2,800.311
gsoa_eco_a,core_area_um2,50580.9
gsoa_eco_a,die_area_um2,51097.7
gsoa_eco_a,excepted_endpoints,238
gsoa_eco_a,exceptions,15
gsoa_eco_a,hold_slack_ns,0.008505
gsoa_eco_a,max_delays_ns,0.889
gsoa_eco_a,period_ns,0.889
gsoa_eco_a,power_mw,77.1743
gsoa_eco_a,setup_slack_ns,0.00175
gsoa_eco_a,synth_cells,2260
gsoa_eco_a,timed_endpoints,10595
gsoa_eco_a,wire_length_um,173891
gsoa_eco_b,bench_latency_cycles,6
gsoa_eco_b,bench_setup_triangles_per_cycle,1
gsoa_eco_b,cell_area_um2,800.311
gsoa_eco_b,core_area_um2,50580.9
gsoa_eco_b,die_area_um2,51097.7
gsoa_eco_b,excepted_endpoints,238
gsoa_eco_b,exceptions,15
gsoa_eco_b,hold_slack_ns,0.008505
gsoa_eco_b,max_delays_ns,0.889
gsoa_eco_b,period_ns,0.889
gsoa_eco_b,power_mw,77.1091
gsoa_eco_b,setup_slack_ns,0.018565
gsoa_eco_b,synth_cells,2260
gsoa_eco_b,timed_endpoints,10595
gsoa_eco_b,wire_length_um,173891
gsoa_merge,bench_latency_cycles,6
gsoa_merge,bench_setup_triangles_per_cycle,1
gsoa_merge,cell_area_um2,2946.44
gsoa_merge,core_area_um2,5680.95
gsoa_merge,die_area_um2,5865.36
gsoa_merge,excepted_endpoints,0
gsoa_merge,exceptions,3
gsoa_merge,hold_slack_ns,0.003043
gsoa_merge,period_ns,0.889
gsoa_merge,power_mw,10.2324
gsoa_merge,setup_slack_ns,0.013043
gsoa_merge,synth_cells,10974
gsoa_merge,timed_endpoints,28285
gsoa_merge,wire_length_um,225794
gsoa_merge_eco_a,bench_latency_cycles,6
gsoa_merge_eco_a,bench_setup_triangles_per_cycle,1
gsoa_merge_eco_a,cell_area_um2,2952.86
gsoa_merge_eco_a,core_area_um2,5680.95
gsoa_merge_eco_a,die_area_um2,5865.36
gsoa_merge_eco_a,excepted_endpoints,0
gsoa_merge_eco_a,exceptions,3
gsoa_merge_eco_a,hold_slack_ns,0.003178
gsoa_merge_eco_a,period_ns,0.889
gsoa_merge_eco_a,power_mw,10.2567
gsoa_merge_eco_a,setup_slack_ns,0.002482
gsoa_merge_eco_a,synth_cells,11465
gsoa_merge_eco_a,timed_endpoints,28285
gsoa_merge_eco_a,wire_length_um,225919
gsoa_slice,bench_latency_cycles,6
gsoa_slice,bench_setup_triangles_per_cycle,1
gsoa_slice,cell_area_um2,1855
gsoa_slice,core_area_um2,4592.5
gsoa_slice,die_area_um2,4742.55
gsoa_slice,excepted_endpoints,0
gsoa_slice,exceptions,3
gsoa_slice,hold_slack_ns,0.010582
gsoa_slice,period_ns,0.889
gsoa_slice,power_mw,16.2305
gsoa_slice,setup_slack_ns,0.022083
gsoa_slice,synth_cells,8878
gsoa_slice,timed_endpoints,16665
gsoa_slice,wire_length_um,71120.7
gsoa_slice_eco_b,bench_latency_cycles,6
gsoa_slice_eco_b,bench_setup_triangles_per_cycle,1
gsoa_slice_eco_b,cell_area_um2,1855
gsoa_slice_eco_b,core_area_um2,4592.5
gsoa_slice_eco_b,die_area_um2,4742.55
gsoa_slice_eco_b,excepted_endpoints,0
gsoa_slice_eco_b,exceptions,3
gsoa_slice_eco_b,hold_slack_ns,0.010582
gsoa_slice_eco_b,period_ns,0.889
gsoa_slice_eco_b,power_mw,16.221
gsoa_slice_eco_b,setup_slack_ns,0.022083
gsoa_slice_eco_b,synth_cells,8904
gsoa_slice_eco_b,timed_endpoints,16665
gsoa_slice_eco_b,wire_length_um,71639.1
