name,figure,value
gsoa,bench_latency_cycles,6
gsoa,bench_setup_triangles_per_cycle,1
gsoa,cell_area_um2,854.709
gsoa,core_area_um2,50580.9
gsoa,die_area_um2,51097.7
gsoa,excepted_endpoints,238
gsoa,exceptions,15
gsoa,hold_slack_ns,0.009496
gsoa,max_delays_ns,0.889
gsoa,period_ns,0.889
gsoa,power_mw,164.203
gsoa,setup_slack_ns,0.017361
gsoa,synth_cells,2298
gsoa,timed_endpoints,10584
gsoa,wire_length_um,174831
gsoa_eco_a,bench_latency_cycles,6
gsoa_eco_a,bench_setup_triangles_per_cycle,1
gsoa_eco_a,cell_area_um2,854.709
gsoa_eco_a,core_area_um2,50580.9
gsoa_eco_a,die_area_um2,51097.7
gsoa_eco_a,excepted_endpoints,238
gsoa_eco_a,exceptions,15
gsoa_eco_a,hold_slack_ns,0.009496
gsoa_eco_a,max_delays_ns,0.889
gsoa_eco_a,period_ns,0.889
gsoa_eco_a,power_mw,164.216
gsoa_eco_a,setup_slack_ns,0.009132
gsoa_eco_a,synth_cells,2298
gsoa_eco_a,timed_endpoints,10584
gsoa_eco_a,wire_length_um,174831
gsoa_eco_b,bench_latency_cycles,6
gsoa_eco_b,bench_setup_triangles_per_cycle,1
gsoa_eco_b,cell_area_um2,854.709
gsoa_eco_b,core_area_um2,50580.9
gsoa_eco_b,die_area_um2,51097.7
gsoa_eco_b,excepted_endpoints,238
gsoa_eco_b,exceptions,15
gsoa_eco_b,hold_slack_ns,0.009496
gsoa_eco_b,max_delays_ns,0.889
gsoa_eco_b,period_ns,0.889
gsoa_eco_b,power_mw,164.202
gsoa_eco_b,setup_slack_ns,0.017361
gsoa_eco_b,synth_cells,2298
gsoa_eco_b,timed_endpoints,10584
gsoa_eco_b,wire_length_um,174831
gsoa_merge,bench_latency_cycles,6
gsoa_merge,bench_setup_triangles_per_cycle,1
gsoa_merge,cell_area_um2,2808.22
gsoa_merge,core_area_um2,5680.95
gsoa_merge,die_area_um2,5865.36
gsoa_merge,excepted_endpoints,0
gsoa_merge,exceptions,3
gsoa_merge,hold_slack_ns,0.005385
gsoa_merge,period_ns,0.889
gsoa_merge,power_mw,15.6671
gsoa_merge,setup_slack_ns,0.004966
gsoa_merge,synth_cells,10147
gsoa_merge,timed_endpoints,27679
gsoa_merge,wire_length_um,221671
gsoa_merge_eco_a,bench_latency_cycles,6
gsoa_merge_eco_a,bench_setup_triangles_per_cycle,1
gsoa_merge_eco_a,cell_area_um2,2809.25
gsoa_merge_eco_a,core_area_um2,5680.95
gsoa_merge_eco_a,die_area_um2,5865.36
gsoa_merge_eco_a,excepted_endpoints,0
gsoa_merge_eco_a,exceptions,3
gsoa_merge_eco_a,hold_slack_ns,0.005365
gsoa_merge_eco_a,period_ns,0.889
gsoa_merge_eco_a,power_mw,15.6798
gsoa_merge_eco_a,setup_slack_ns,0.005411
gsoa_merge_eco_a,synth_cells,10643
gsoa_merge_eco_a,timed_endpoints,27679
gsoa_merge_eco_a,wire_length_um,221692
gsoa_slice,bench_latency_cycles,6
gsoa_slice,bench_setup_triangles_per_cycle,1
gsoa_slice,cell_area_um2,1803.27
gsoa_slice,core_area_um2,4592.5
gsoa_slice,die_area_um2,4742.55
gsoa_slice,excepted_endpoints,0
gsoa_slice,exceptions,3
gsoa_slice,hold_slack_ns,0.008343
gsoa_slice,period_ns,0.889
gsoa_slice,power_mw,36.6365
gsoa_slice,setup_slack_ns,0.021262
gsoa_slice,synth_cells,8868
gsoa_slice,timed_endpoints,16641
gsoa_slice,wire_length_um,69920.8
gsoa_slice_eco_b,bench_latency_cycles,6
gsoa_slice_eco_b,bench_setup_triangles_per_cycle,1
gsoa_slice_eco_b,cell_area_um2,1803.27
gsoa_slice_eco_b,core_area_um2,4592.5
gsoa_slice_eco_b,die_area_um2,4742.55
gsoa_slice_eco_b,excepted_endpoints,0
gsoa_slice_eco_b,exceptions,3
gsoa_slice_eco_b,hold_slack_ns,0.008344
gsoa_slice_eco_b,period_ns,0.889
gsoa_slice_eco_b,power_mw,36.6369
gsoa_slice_eco_b,setup_slack_ns,0.018443
gsoa_slice_eco_b,synth_cells,8894
gsoa_slice_eco_b,timed_endpoints,16641
gsoa_slice_eco_b,wire_length_um,70560.9
