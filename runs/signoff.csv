name,figure,value
tc_cluster,bench_conflict_footprints_per_cycle,1
tc_cluster,bench_cycles,12239
tc_cluster,bench_hit_latency_cycles,9
tc_cluster,bench_merged_footprints_per_cycle,2
tc_cluster,cell_area_um2,2477.56
tc_cluster,core_area_um2,166174
tc_cluster,die_area_um2,168422
tc_cluster,excepted_endpoints,0
tc_cluster,exceptions,2
tc_cluster,hold_slack_ns,0.009127
tc_cluster,period_ns,1
tc_cluster,power_mw,341.236
tc_cluster,setup_slack_ns,0.079748
tc_cluster,synth_cells,7989
tc_cluster,timed_endpoints,25272
tc_cluster,wire_length_um,380317
tc_slice,bench_conflict_footprints_per_cycle,1
tc_slice,bench_cycles,14532
tc_slice,bench_hit_latency_cycles,9
tc_slice,bench_merged_footprints_per_cycle,2
tc_slice,cell_area_um2,4981.32
tc_slice,core_area_um2,15672.7
tc_slice,die_area_um2,16248.2
tc_slice,excepted_endpoints,0
tc_slice,exceptions,2
tc_slice,hold_slack_ns,0.01031
tc_slice,period_ns,1
tc_slice,power_mw,40.9713
tc_slice,setup_slack_ns,0.074918
tc_slice,synth_cells,25664
tc_slice,timed_endpoints,32022
tc_slice,wire_length_um,279961
