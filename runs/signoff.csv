name,figure,value
decode_cluster,bench_ops_per_cycle,3.91
decode_cluster,bench_redirect_cycles,7
decode_cluster,cell_area_um2,6721.64
decode_cluster,core_area_um2,16073.8
decode_cluster,die_area_um2,16637.8
decode_cluster,excepted_endpoints,5262
decode_cluster,exceptions,6
decode_cluster,hold_slack_ns,0.008215
decode_cluster,max_delays_ns,5.555
decode_cluster,period_ns,1.111
decode_cluster,power_mw,60.5245
decode_cluster,power_outside_srams_mw,11.8321
decode_cluster,setup_slack_ns,0.147094
decode_cluster,synth_cells,39007
decode_cluster,timed_endpoints,30466
decode_cluster,wire_length_um,447754
decode_cluster_1g,bench_ops_per_cycle,3.91
decode_cluster_1g,bench_redirect_cycles,7
decode_cluster_1g,cell_area_um2,6721.64
decode_cluster_1g,core_area_um2,16073.8
decode_cluster_1g,die_area_um2,16637.8
decode_cluster_1g,excepted_endpoints,5262
decode_cluster_1g,exceptions,6
decode_cluster_1g,hold_slack_ns,0.008215
decode_cluster_1g,max_delays_ns,5.5
decode_cluster_1g,period_ns,1
decode_cluster_1g,power_mw,64.0399
decode_cluster_1g,power_outside_srams_mw,13.1455
decode_cluster_1g,setup_slack_ns,0.069506
decode_cluster_1g,synth_cells,39007
decode_cluster_1g,timed_endpoints,30466
decode_cluster_1g,wire_length_um,447754
decode_cluster_portrait,bench_ops_per_cycle,3.91
decode_cluster_portrait,bench_redirect_cycles,7
decode_cluster_portrait,cell_area_um2,6703.64
decode_cluster_portrait,core_area_um2,16068.2
decode_cluster_portrait,die_area_um2,16632.1
decode_cluster_portrait,excepted_endpoints,5262
decode_cluster_portrait,exceptions,6
decode_cluster_portrait,hold_slack_ns,0.007591
decode_cluster_portrait,max_delays_ns,5.555
decode_cluster_portrait,period_ns,1.111
decode_cluster_portrait,power_mw,60.6228
decode_cluster_portrait,power_outside_srams_mw,11.85
decode_cluster_portrait,setup_slack_ns,0.174253
decode_cluster_portrait,synth_cells,39007
decode_cluster_portrait,timed_endpoints,30466
decode_cluster_portrait,wire_length_um,478443
decode_cluster_portrait_1g,bench_ops_per_cycle,3.92
decode_cluster_portrait_1g,bench_redirect_cycles,7
decode_cluster_portrait_1g,cell_area_um2,6684.87
decode_cluster_portrait_1g,core_area_um2,16068.2
decode_cluster_portrait_1g,die_area_um2,16632.1
decode_cluster_portrait_1g,excepted_endpoints,5262
decode_cluster_portrait_1g,exceptions,6
decode_cluster_portrait_1g,hold_slack_ns,0.008052
decode_cluster_portrait_1g,max_delays_ns,5.5
decode_cluster_portrait_1g,period_ns,1
decode_cluster_portrait_1g,power_mw,64.1826
decode_cluster_portrait_1g,power_outside_srams_mw,13.2452
decode_cluster_portrait_1g,setup_slack_ns,0.090336
decode_cluster_portrait_1g,synth_cells,38837
decode_cluster_portrait_1g,timed_endpoints,30538
decode_cluster_portrait_1g,wire_length_um,484870
