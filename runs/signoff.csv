name,figure,value
gsoa,bench_latency_cycles,6
gsoa,bench_setup_triangles_per_cycle,1
gsoa,cell_area_um2,785.235
gsoa,core_area_um2,50580.9
gsoa,die_area_um2,51097.7
gsoa,excepted_endpoints,238
gsoa,exceptions,15
gsoa,hold_slack_ns,0.011327
gsoa,max_delays_ns,0.889
gsoa,period_ns,0.889
gsoa,power_mw,164.045
gsoa,setup_slack_ns,0.02242
gsoa,synth_cells,2298
gsoa,timed_endpoints,10572
gsoa,wire_length_um,174160
gsoa_eco_a,bench_latency_cycles,6
gsoa_eco_a,bench_setup_triangles_per_cycle,1
gsoa_eco_a,cell_area_um2,785.235
gsoa_eco_a,core_area_um2,50580.9
gsoa_eco_a,die_area_um2,51097.7
gsoa_eco_a,excepted_endpoints,238
gsoa_eco_a,exceptions,15
gsoa_eco_a,hold_slack_ns,0.011327
gsoa_eco_a,max_delays_ns,0.889
gsoa_eco_a,period_ns,0.889
gsoa_eco_a,power_mw,164.052
gsoa_eco_a,setup_slack_ns,0.016319
gsoa_eco_a,synth_cells,2298
gsoa_eco_a,timed_endpoints,10572
gsoa_eco_a,wire_length_um,174160
gsoa_eco_b,bench_latency_cycles,6
gsoa_eco_b,bench_setup_triangles_per_cycle,1
gsoa_eco_b,cell_area_um2,785.235
gsoa_eco_b,core_area_um2,50580.9
gsoa_eco_b,die_area_um2,51097.7
gsoa_eco_b,excepted_endpoints,238
gsoa_eco_b,exceptions,15
gsoa_eco_b,hold_slack_ns,0.011327
gsoa_eco_b,max_delays_ns,0.889
gsoa_eco_b,period_ns,0.889
gsoa_eco_b,power_mw,164.035
gsoa_eco_b,setup_slack_ns,0.02242
gsoa_eco_b,synth_cells,2298
gsoa_eco_b,timed_endpoints,10572
gsoa_eco_b,wire_length_um,174160
gsoa_merge,bench_latency_cycles,6
gsoa_merge,bench_setup_triangles_per_cycle,1
gsoa_merge,cell_area_um2,2786.53
gsoa_merge,core_area_um2,5680.95
gsoa_merge,die_area_um2,5865.36
gsoa_merge,excepted_endpoints,0
gsoa_merge,exceptions,3
gsoa_merge,hold_slack_ns,0.007009
gsoa_merge,period_ns,0.889
gsoa_merge,power_mw,15.639
gsoa_merge,setup_slack_ns,0.012107
gsoa_merge,synth_cells,10147
gsoa_merge,timed_endpoints,27652
gsoa_merge,wire_length_um,220092
gsoa_merge_eco_a,bench_latency_cycles,6
gsoa_merge_eco_a,bench_setup_triangles_per_cycle,1
gsoa_merge_eco_a,cell_area_um2,2788.76
gsoa_merge_eco_a,core_area_um2,5680.95
gsoa_merge_eco_a,die_area_um2,5865.36
gsoa_merge_eco_a,excepted_endpoints,0
gsoa_merge_eco_a,exceptions,3
gsoa_merge_eco_a,hold_slack_ns,0.007006
gsoa_merge_eco_a,period_ns,0.889
gsoa_merge_eco_a,power_mw,15.6453
gsoa_merge_eco_a,setup_slack_ns,0.011898
gsoa_merge_eco_a,synth_cells,10643
gsoa_merge_eco_a,timed_endpoints,27652
gsoa_merge_eco_a,wire_length_um,220220
gsoa_slice,bench_latency_cycles,6
gsoa_slice,bench_setup_triangles_per_cycle,1
gsoa_slice,cell_area_um2,1772.96
gsoa_slice,core_area_um2,4592.5
gsoa_slice,die_area_um2,4742.55
gsoa_slice,excepted_endpoints,0
gsoa_slice,exceptions,3
gsoa_slice,hold_slack_ns,0.008935
gsoa_slice,period_ns,0.889
gsoa_slice,power_mw,36.6089
gsoa_slice,setup_slack_ns,0.026298
gsoa_slice,synth_cells,8868
gsoa_slice,timed_endpoints,16614
gsoa_slice,wire_length_um,69336.8
gsoa_slice_eco_b,bench_latency_cycles,6
gsoa_slice_eco_b,bench_setup_triangles_per_cycle,1
gsoa_slice_eco_b,cell_area_um2,1774.74
gsoa_slice_eco_b,core_area_um2,4592.5
gsoa_slice_eco_b,die_area_um2,4742.55
gsoa_slice_eco_b,excepted_endpoints,0
gsoa_slice_eco_b,exceptions,3
gsoa_slice_eco_b,hold_slack_ns,0.008825
gsoa_slice_eco_b,period_ns,0.889
gsoa_slice_eco_b,power_mw,36.6068
gsoa_slice_eco_b,setup_slack_ns,0.026296
gsoa_slice_eco_b,synth_cells,8894
gsoa_slice_eco_b,timed_endpoints,16614
gsoa_slice_eco_b,wire_length_um,69597
