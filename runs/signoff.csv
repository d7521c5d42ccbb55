name,figure,value
tc_cluster,bench_conflict_footprints_per_cycle,1
tc_cluster,bench_cycles,12786
tc_cluster,bench_hit_latency_cycles,9
tc_cluster,bench_merged_footprints_per_cycle,2
tc_cluster,cell_area_um2,2417.9
tc_cluster,core_area_um2,166174
tc_cluster,die_area_um2,168422
tc_cluster,excepted_endpoints,0
tc_cluster,exceptions,2
tc_cluster,hold_slack_ns,0.017424
tc_cluster,period_ns,1
tc_cluster,power_mw,341.374
tc_cluster,setup_slack_ns,0.060703
tc_cluster,synth_cells,8028
tc_cluster,timed_endpoints,25272
tc_cluster,wire_length_um,377558
tc_cluster_eco,bench_conflict_footprints_per_cycle,1
tc_cluster_eco,bench_cycles,12786
tc_cluster_eco,bench_hit_latency_cycles,9
tc_cluster_eco,bench_merged_footprints_per_cycle,2
tc_cluster_eco,cell_area_um2,2417.9
tc_cluster_eco,core_area_um2,166174
tc_cluster_eco,die_area_um2,168422
tc_cluster_eco,excepted_endpoints,0
tc_cluster_eco,exceptions,2
tc_cluster_eco,hold_slack_ns,0.017424
tc_cluster_eco,period_ns,1
tc_cluster_eco,power_mw,343.299
tc_cluster_eco,setup_slack_ns,0.060703
tc_cluster_eco,synth_cells,8003
tc_cluster_eco,timed_endpoints,25272
tc_cluster_eco,wire_length_um,377558
tc_cluster_fast,bench_conflict_footprints_per_cycle,1
tc_cluster_fast,bench_cycles,12786
tc_cluster_fast,bench_hit_latency_cycles,9
tc_cluster_fast,bench_merged_footprints_per_cycle,2
tc_cluster_fast,cell_area_um2,2374.98
tc_cluster_fast,core_area_um2,166174
tc_cluster_fast,die_area_um2,168422
tc_cluster_fast,excepted_endpoints,0
tc_cluster_fast,exceptions,2
tc_cluster_fast,hold_slack_ns,0.011987
tc_cluster_fast,period_ns,0.909
tc_cluster_fast,power_mw,376.972
tc_cluster_fast,setup_slack_ns,0.026282
tc_cluster_fast,synth_cells,7996
tc_cluster_fast,timed_endpoints,25272
tc_cluster_fast,wire_length_um,376474
tc_cluster_half,bench_conflict_footprints_per_cycle,1
tc_cluster_half,bench_cycles,13564
tc_cluster_half,bench_hit_latency_cycles,9
tc_cluster_half,bench_merged_footprints_per_cycle,2
tc_cluster_half,cell_area_um2,2406.22
tc_cluster_half,core_area_um2,122926
tc_cluster_half,die_area_um2,124865
tc_cluster_half,excepted_endpoints,0
tc_cluster_half,exceptions,2
tc_cluster_half,hold_slack_ns,0.013296
tc_cluster_half,period_ns,1
tc_cluster_half,power_mw,218.515
tc_cluster_half,setup_slack_ns,0.067547
tc_cluster_half,synth_cells,7997
tc_cluster_half,timed_endpoints,25324
tc_cluster_half,wire_length_um,339625
tc_cluster_lp,bench_conflict_footprints_per_cycle,1
tc_cluster_lp,bench_cycles,12786
tc_cluster_lp,bench_hit_latency_cycles,9
tc_cluster_lp,bench_merged_footprints_per_cycle,2
tc_cluster_lp,cell_area_um2,2427.91
tc_cluster_lp,core_area_um2,166174
tc_cluster_lp,die_area_um2,168422
tc_cluster_lp,excepted_endpoints,0
tc_cluster_lp,exceptions,2
tc_cluster_lp,hold_slack_ns,0.004332
tc_cluster_lp,period_ns,1
tc_cluster_lp,power_mw,215.298
tc_cluster_lp,setup_slack_ns,0.063038
tc_cluster_lp,synth_cells,8012
tc_cluster_lp,timed_endpoints,25272
tc_cluster_lp,wire_length_um,379904
tc_cluster_metal,bench_conflict_footprints_per_cycle,1
tc_cluster_metal,bench_cycles,12786
tc_cluster_metal,bench_hit_latency_cycles,9
tc_cluster_metal,bench_merged_footprints_per_cycle,2
tc_cluster_metal,cell_area_um2,2530.91
tc_cluster_metal,core_area_um2,166174
tc_cluster_metal,die_area_um2,168422
tc_cluster_metal,excepted_endpoints,0
tc_cluster_metal,exceptions,2
tc_cluster_metal,hold_slack_ns,0.016
tc_cluster_metal,period_ns,1
tc_cluster_metal,power_mw,216.349
tc_cluster_metal,setup_slack_ns,0.056169
tc_cluster_metal,synth_cells,8207
tc_cluster_metal,timed_endpoints,25332
tc_cluster_metal,wire_length_um,382376
tc_cluster_spare,bench_conflict_footprints_per_cycle,1
tc_cluster_spare,bench_cycles,12786
tc_cluster_spare,bench_hit_latency_cycles,9
tc_cluster_spare,bench_merged_footprints_per_cycle,2
tc_cluster_spare,cell_area_um2,2450.39
tc_cluster_spare,core_area_um2,166174
tc_cluster_spare,die_area_um2,168422
tc_cluster_spare,excepted_endpoints,0
tc_cluster_spare,exceptions,2
tc_cluster_spare,hold_slack_ns,0.003261
tc_cluster_spare,period_ns,1
tc_cluster_spare,power_mw,216.369
tc_cluster_spare,setup_slack_ns,0.084395
tc_cluster_spare,synth_cells,8017
tc_cluster_spare,timed_endpoints,25332
tc_cluster_spare,wire_length_um,376209
tc_cluster_square,bench_conflict_footprints_per_cycle,1
tc_cluster_square,bench_cycles,12786
tc_cluster_square,bench_hit_latency_cycles,9
tc_cluster_square,bench_merged_footprints_per_cycle,2
tc_cluster_square,cell_area_um2,2334.84
tc_cluster_square,core_area_um2,155775
tc_cluster_square,die_area_um2,157576
tc_cluster_square,excepted_endpoints,0
tc_cluster_square,exceptions,2
tc_cluster_square,hold_slack_ns,0.017205
tc_cluster_square,period_ns,1
tc_cluster_square,power_mw,340.704
tc_cluster_square,setup_slack_ns,0.068453
tc_cluster_square,synth_cells,8003
tc_cluster_square,timed_endpoints,25272
tc_cluster_square,wire_length_um,280307
tc_slice,bench_conflict_footprints_per_cycle,1
tc_slice,bench_cycles,15112
tc_slice,bench_hit_latency_cycles,9
tc_slice,bench_merged_footprints_per_cycle,2
tc_slice,cell_area_um2,4997.06
tc_slice,core_area_um2,15672.7
tc_slice,die_area_um2,16248.2
tc_slice,excepted_endpoints,0
tc_slice,exceptions,2
tc_slice,hold_slack_ns,0.006155
tc_slice,period_ns,1
tc_slice,power_mw,41.0402
tc_slice,setup_slack_ns,0.080203
tc_slice,synth_cells,25676
tc_slice,timed_endpoints,32022
tc_slice,wire_length_um,281955
tc_slice_eco,bench_conflict_footprints_per_cycle,1
tc_slice_eco,bench_cycles,15112
tc_slice_eco,bench_hit_latency_cycles,9
tc_slice_eco,bench_merged_footprints_per_cycle,2
tc_slice_eco,cell_area_um2,5178.36
tc_slice_eco,core_area_um2,15672.7
tc_slice_eco,die_area_um2,16248.2
tc_slice_eco,excepted_endpoints,0
tc_slice_eco,exceptions,2
tc_slice_eco,hold_slack_ns,0.008035
tc_slice_eco,period_ns,1
tc_slice_eco,power_mw,41.2826
tc_slice_eco,setup_slack_ns,0.068074
tc_slice_eco,synth_cells,26542
tc_slice_eco,timed_endpoints,33318
tc_slice_eco,wire_length_um,297581
tc_slice_fast,bench_conflict_footprints_per_cycle,1
tc_slice_fast,bench_cycles,15112
tc_slice_fast,bench_hit_latency_cycles,9
tc_slice_fast,bench_merged_footprints_per_cycle,2
tc_slice_fast,cell_area_um2,5155.12
tc_slice_fast,core_area_um2,15672.7
tc_slice_fast,die_area_um2,16248.2
tc_slice_fast,excepted_endpoints,0
tc_slice_fast,exceptions,2
tc_slice_fast,hold_slack_ns,0.00921
tc_slice_fast,period_ns,0.909
tc_slice_fast,power_mw,45.5273
tc_slice_fast,setup_slack_ns,0.017768
tc_slice_fast,synth_cells,26780
tc_slice_fast,timed_endpoints,33318
tc_slice_fast,wire_length_um,291285
tc_slice_half,bench_conflict_footprints_per_cycle,1
tc_slice_half,bench_cycles,15006
tc_slice_half,bench_hit_latency_cycles,9
tc_slice_half,bench_merged_footprints_per_cycle,2
tc_slice_half,bench_share_off_footprints_per_cycle,1
tc_slice_half,cell_area_um2,4266.08
tc_slice_half,core_area_um2,11047.4
tc_slice_half,die_area_um2,11529.8
tc_slice_half,excepted_endpoints,0
tc_slice_half,exceptions,2
tc_slice_half,hold_slack_ns,0.009217
tc_slice_half,period_ns,1
tc_slice_half,power_mw,25.5536
tc_slice_half,setup_slack_ns,0.066462
tc_slice_half,synth_cells,20478
tc_slice_half,timed_endpoints,29918
tc_slice_half,wire_length_um,210172
tc_slice_lp,bench_conflict_footprints_per_cycle,1
tc_slice_lp,bench_cycles,15112
tc_slice_lp,bench_hit_latency_cycles,9
tc_slice_lp,bench_merged_footprints_per_cycle,2
tc_slice_lp,cell_area_um2,5176.66
tc_slice_lp,core_area_um2,15672.7
tc_slice_lp,die_area_um2,16248.2
tc_slice_lp,excepted_endpoints,0
tc_slice_lp,exceptions,2
tc_slice_lp,hold_slack_ns,0.012194
tc_slice_lp,period_ns,1
tc_slice_lp,power_mw,25.3252
tc_slice_lp,setup_slack_ns,0.059721
tc_slice_lp,synth_cells,26478
tc_slice_lp,timed_endpoints,33350
tc_slice_lp,wire_length_um,294599
tc_slice_metal,bench_conflict_footprints_per_cycle,1
tc_slice_metal,bench_cycles,15112
tc_slice_metal,bench_hit_latency_cycles,9
tc_slice_metal,bench_merged_footprints_per_cycle,2
tc_slice_metal,bench_share_off_footprints_per_cycle,1
tc_slice_metal,cell_area_um2,5247.66
tc_slice_metal,core_area_um2,15672.7
tc_slice_metal,die_area_um2,16248.2
tc_slice_metal,excepted_endpoints,0
tc_slice_metal,exceptions,2
tc_slice_metal,hold_slack_ns,0.012493
tc_slice_metal,period_ns,1
tc_slice_metal,power_mw,25.3964
tc_slice_metal,setup_slack_ns,0.045311
tc_slice_metal,synth_cells,26503
tc_slice_metal,timed_endpoints,33462
tc_slice_metal,wire_length_um,293520
tc_slice_spare,bench_conflict_footprints_per_cycle,1
tc_slice_spare,bench_cycles,15112
tc_slice_spare,bench_hit_latency_cycles,9
tc_slice_spare,bench_merged_footprints_per_cycle,2
tc_slice_spare,cell_area_um2,5216.24
tc_slice_spare,core_area_um2,15672.7
tc_slice_spare,die_area_um2,16248.2
tc_slice_spare,excepted_endpoints,0
tc_slice_spare,exceptions,2
tc_slice_spare,hold_slack_ns,0.009773
tc_slice_spare,period_ns,1
tc_slice_spare,power_mw,25.462
tc_slice_spare,setup_slack_ns,0.050332
tc_slice_spare,synth_cells,26478
tc_slice_spare,timed_endpoints,33458
tc_slice_spare,wire_length_um,295663
