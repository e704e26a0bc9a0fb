name,figure,value
decode_cluster,bench_ops_per_cycle,3.92
decode_cluster,bench_redirect_cycles,7
decode_cluster,cell_area_um2,6733.88
decode_cluster,core_area_um2,16073.8
decode_cluster,die_area_um2,16637.8
decode_cluster,excepted_endpoints,5134
decode_cluster,exceptions,6
decode_cluster,hold_slack_ns,0.008102
decode_cluster,max_delays_ns,5.555
decode_cluster,period_ns,1.111
decode_cluster,power_mw,62.2942
decode_cluster,setup_slack_ns,0.102093
decode_cluster,synth_cells,39287
decode_cluster,timed_endpoints,30392
decode_cluster,wire_length_um,460961
decode_cluster_1g,bench_ops_per_cycle,3.92
decode_cluster_1g,bench_redirect_cycles,7
decode_cluster_1g,cell_area_um2,6733.88
decode_cluster_1g,core_area_um2,16073.8
decode_cluster_1g,die_area_um2,16637.8
decode_cluster_1g,excepted_endpoints,5134
decode_cluster_1g,exceptions,6
decode_cluster_1g,hold_slack_ns,0.008102
decode_cluster_1g,max_delays_ns,5.5
decode_cluster_1g,period_ns,1
decode_cluster_1g,power_mw,66.0066
decode_cluster_1g,setup_slack_ns,0.051093
decode_cluster_1g,synth_cells,39287
decode_cluster_1g,timed_endpoints,30392
decode_cluster_1g,wire_length_um,460961
