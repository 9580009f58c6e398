name,figure,value
gsoa,bench_latency_cycles,6
gsoa,bench_setup_triangles_per_cycle,1
gsoa,cell_area_um2,735.109
gsoa,core_area_um2,48205
gsoa,die_area_um2,48709.4
gsoa,excepted_endpoints,250
gsoa,exceptions,17
gsoa,hold_slack_ns,0.012251
gsoa,max_delays_ns,16.028
gsoa,period_ns,0.889
gsoa,power_mw,77.1531
gsoa,setup_slack_ns,0.028528
gsoa,synth_cells,2254
gsoa,timed_endpoints,10626
gsoa,wire_length_um,176983
gsoa_eco_a,bench_latency_cycles,6
gsoa_eco_a,bench_setup_triangles_per_cycle,1
gsoa_eco_a,cell_area_um2,735.109
gsoa_eco_a,core_area_um2,48205
gsoa_eco_a,die_area_um2,48709.4
gsoa_eco_a,excepted_endpoints,250
gsoa_eco_a,exceptions,17
gsoa_eco_a,hold_slack_ns,0.012251
gsoa_eco_a,max_delays_ns,16.028
gsoa_eco_a,period_ns,0.889
gsoa_eco_a,power_mw,77.1745
gsoa_eco_a,setup_slack_ns,0.011236
gsoa_eco_a,synth_cells,2254
gsoa_eco_a,timed_endpoints,10626
gsoa_eco_a,wire_length_um,176983
gsoa_eco_b,bench_latency_cycles,6
gsoa_eco_b,bench_setup_triangles_per_cycle,1
gsoa_eco_b,cell_area_um2,735.109
gsoa_eco_b,core_area_um2,48205
gsoa_eco_b,die_area_um2,48709.4
gsoa_eco_b,excepted_endpoints,250
gsoa_eco_b,exceptions,17
gsoa_eco_b,hold_slack_ns,0.012251
gsoa_eco_b,max_delays_ns,16.028
gsoa_eco_b,period_ns,0.889
gsoa_eco_b,power_mw,77.1137
gsoa_eco_b,setup_slack_ns,0.028528
gsoa_eco_b,synth_cells,2254
gsoa_eco_b,timed_endpoints,10626
gsoa_eco_b,wire_length_um,176983
gsoa_merge,bench_latency_cycles,6
gsoa_merge,bench_setup_triangles_per_cycle,1
gsoa_merge,cell_area_um2,2956.2
gsoa_merge,core_area_um2,5958.55
gsoa_merge,die_area_um2,6149.49
gsoa_merge,excepted_endpoints,0
gsoa_merge,exceptions,3
gsoa_merge,hold_slack_ns,0.004013
gsoa_merge,period_ns,0.889
gsoa_merge,power_mw,10.3879
gsoa_merge,setup_slack_ns,0.001957
gsoa_merge,synth_cells,11188
gsoa_merge,timed_endpoints,28305
gsoa_merge,wire_length_um,229886
gsoa_merge_eco_a,bench_latency_cycles,6
gsoa_merge_eco_a,bench_setup_triangles_per_cycle,1
gsoa_merge_eco_a,cell_area_um2,2966.4
gsoa_merge_eco_a,core_area_um2,5958.55
gsoa_merge_eco_a,die_area_um2,6149.49
gsoa_merge_eco_a,excepted_endpoints,0
gsoa_merge_eco_a,exceptions,3
gsoa_merge_eco_a,hold_slack_ns,0.003484
gsoa_merge_eco_a,period_ns,0.889
gsoa_merge_eco_a,power_mw,10.4094
gsoa_merge_eco_a,setup_slack_ns,0.001175
gsoa_merge_eco_a,synth_cells,11609
gsoa_merge_eco_a,timed_endpoints,28305
gsoa_merge_eco_a,wire_length_um,230149
gsoa_slice,bench_latency_cycles,6
gsoa_slice,bench_setup_triangles_per_cycle,1
gsoa_slice,cell_area_um2,1843.09
gsoa_slice,core_area_um2,4614.74
gsoa_slice,die_area_um2,4763.99
gsoa_slice,excepted_endpoints,0
gsoa_slice,exceptions,3
gsoa_slice,hold_slack_ns,0.010239
gsoa_slice,period_ns,0.889
gsoa_slice,power_mw,16.2205
gsoa_slice,setup_slack_ns,0.026637
gsoa_slice,synth_cells,8878
gsoa_slice,timed_endpoints,16665
gsoa_slice,wire_length_um,71419.5
gsoa_slice_eco_b,bench_latency_cycles,6
gsoa_slice_eco_b,bench_setup_triangles_per_cycle,1
gsoa_slice_eco_b,cell_area_um2,1843.09
gsoa_slice_eco_b,core_area_um2,4614.74
gsoa_slice_eco_b,die_area_um2,4763.99
gsoa_slice_eco_b,excepted_endpoints,0
gsoa_slice_eco_b,exceptions,3
gsoa_slice_eco_b,hold_slack_ns,0.010239
gsoa_slice_eco_b,period_ns,0.889
gsoa_slice_eco_b,power_mw,16.2111
gsoa_slice_eco_b,setup_slack_ns,0.026637
gsoa_slice_eco_b,synth_cells,8904
gsoa_slice_eco_b,timed_endpoints,16665
gsoa_slice_eco_b,wire_length_um,71977.8
