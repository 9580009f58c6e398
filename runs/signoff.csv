name,figure,value
gsoa,bench_latency_cycles,6
gsoa,bench_setup_triangles_per_cycle,1
gsoa,cell_area_um2,844.532
gsoa,core_area_um2,52313
gsoa,die_area_um2,52838.5
gsoa,excepted_endpoints,254
gsoa,exceptions,17
gsoa,hold_slack_ns,0.008988
gsoa,max_delays_ns,16.028
gsoa,period_ns,0.889
gsoa,power_mw,77.4718
gsoa,setup_slack_ns,0.033791
gsoa,synth_cells,2249
gsoa,timed_endpoints,10745
gsoa,wire_length_um,180021
gsoa_eco_a,bench_latency_cycles,6
gsoa_eco_a,bench_setup_triangles_per_cycle,1
gsoa_eco_a,cell_area_um2,844.532
gsoa_eco_a,core_area_um2,52313
gsoa_eco_a,die_area_um2,52838.5
gsoa_eco_a,excepted_endpoints,254
gsoa_eco_a,exceptions,17
gsoa_eco_a,hold_slack_ns,0.008988
gsoa_eco_a,max_delays_ns,16.028
gsoa_eco_a,period_ns,0.889
gsoa_eco_a,power_mw,77.4796
gsoa_eco_a,setup_slack_ns,0.005453
gsoa_eco_a,synth_cells,2249
gsoa_eco_a,timed_endpoints,10745
gsoa_eco_a,wire_length_um,180021
gsoa_eco_b,bench_latency_cycles,6
gsoa_eco_b,bench_setup_triangles_per_cycle,1
gsoa_eco_b,cell_area_um2,844.532
gsoa_eco_b,core_area_um2,52313
gsoa_eco_b,die_area_um2,52838.5
gsoa_eco_b,excepted_endpoints,254
gsoa_eco_b,exceptions,17
gsoa_eco_b,hold_slack_ns,0.008988
gsoa_eco_b,max_delays_ns,16.028
gsoa_eco_b,period_ns,0.889
gsoa_eco_b,power_mw,77.4319
gsoa_eco_b,setup_slack_ns,0.033791
gsoa_eco_b,synth_cells,2249
gsoa_eco_b,timed_endpoints,10745
gsoa_eco_b,wire_length_um,180021
gsoa_merge,bench_latency_cycles,6
gsoa_merge,bench_setup_triangles_per_cycle,1
gsoa_merge,cell_area_um2,3154.95
gsoa_merge,core_area_um2,5958.44
gsoa_merge,die_area_um2,6146.34
gsoa_merge,excepted_endpoints,0
gsoa_merge,exceptions,3
gsoa_merge,hold_slack_ns,0.003739
gsoa_merge,period_ns,0.889
gsoa_merge,power_mw,10.6724
gsoa_merge,setup_slack_ns,0.009437
gsoa_merge,synth_cells,11101
gsoa_merge,timed_endpoints,28305
gsoa_merge,wire_length_um,232661
gsoa_merge_eco_a,bench_latency_cycles,6
gsoa_merge_eco_a,bench_setup_triangles_per_cycle,1
gsoa_merge_eco_a,cell_area_um2,3159.14
gsoa_merge_eco_a,core_area_um2,5958.44
gsoa_merge_eco_a,die_area_um2,6146.34
gsoa_merge_eco_a,excepted_endpoints,0
gsoa_merge_eco_a,exceptions,3
gsoa_merge_eco_a,hold_slack_ns,0.00373
gsoa_merge_eco_a,period_ns,0.889
gsoa_merge_eco_a,power_mw,10.6802
gsoa_merge_eco_a,setup_slack_ns,0.001858
gsoa_merge_eco_a,synth_cells,11610
gsoa_merge_eco_a,timed_endpoints,28305
gsoa_merge_eco_a,wire_length_um,232819
gsoa_slice,bench_latency_cycles,6
gsoa_slice,bench_setup_triangles_per_cycle,1
gsoa_slice,cell_area_um2,1866.01
gsoa_slice,core_area_um2,4720.25
gsoa_slice,die_area_um2,4872.34
gsoa_slice,excepted_endpoints,0
gsoa_slice,exceptions,3
gsoa_slice,hold_slack_ns,0.00923
gsoa_slice,period_ns,0.889
gsoa_slice,power_mw,16.2032
gsoa_slice,setup_slack_ns,0.030606
gsoa_slice,synth_cells,9224
gsoa_slice,timed_endpoints,16983
gsoa_slice,wire_length_um,73907.4
gsoa_slice_eco_b,bench_latency_cycles,6
gsoa_slice_eco_b,bench_setup_triangles_per_cycle,1
gsoa_slice_eco_b,cell_area_um2,1866.01
gsoa_slice_eco_b,core_area_um2,4720.25
gsoa_slice_eco_b,die_area_um2,4872.34
gsoa_slice_eco_b,excepted_endpoints,0
gsoa_slice_eco_b,exceptions,3
gsoa_slice_eco_b,hold_slack_ns,0.00923
gsoa_slice_eco_b,period_ns,0.889
gsoa_slice_eco_b,power_mw,16.1939
gsoa_slice_eco_b,setup_slack_ns,0.030638
gsoa_slice_eco_b,synth_cells,9247
gsoa_slice_eco_b,timed_endpoints,16983
gsoa_slice_eco_b,wire_length_um,74440.1
