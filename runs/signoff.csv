name,figure,value
decode_cluster,bench_ops_per_cycle,3.92
decode_cluster,bench_redirect_cycles,7
decode_cluster,cell_area_um2,6660.93
decode_cluster,core_area_um2,16073.8
decode_cluster,die_area_um2,16637.8
decode_cluster,excepted_endpoints,5134
decode_cluster,exceptions,6
decode_cluster,hold_slack_ns,0.007655
decode_cluster,max_delays_ns,5.555
decode_cluster,period_ns,1.111
decode_cluster,power_mw,62.0362
decode_cluster,setup_slack_ns,0.096548
decode_cluster,synth_cells,39931
decode_cluster,timed_endpoints,30392
decode_cluster,wire_length_um,458554
decode_cluster_eco,bench_ops_per_cycle,3.92
decode_cluster_eco,bench_redirect_cycles,7
decode_cluster_eco,cell_area_um2,6660.93
decode_cluster_eco,core_area_um2,16073.8
decode_cluster_eco,die_area_um2,16637.8
decode_cluster_eco,excepted_endpoints,5134
decode_cluster_eco,exceptions,6
decode_cluster_eco,hold_slack_ns,0.007663
decode_cluster_eco,max_delays_ns,5.555
decode_cluster_eco,period_ns,1.111
decode_cluster_eco,power_mw,62.1211
decode_cluster_eco,setup_slack_ns,0.096394
decode_cluster_eco,synth_cells,39819
decode_cluster_eco,timed_endpoints,30392
decode_cluster_eco,wire_length_um,459992
