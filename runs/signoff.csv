name,figure,value
tc_slice,bench_conflict_footprints_per_cycle,1
tc_slice,bench_cycles,14532
tc_slice,bench_hit_latency_cycles,9
tc_slice,bench_merged_footprints_per_cycle,2
tc_slice,cell_area_um2,4970.44
tc_slice,core_area_um2,16162.5
tc_slice,die_area_um2,16744
tc_slice,excepted_endpoints,0
tc_slice,exceptions,2
tc_slice,hold_slack_ns,0.010777
tc_slice,period_ns,1
tc_slice,power_mw,40.9145
tc_slice,setup_slack_ns,0.044423
tc_slice,synth_cells,25664
tc_slice,timed_endpoints,32022
tc_slice,wire_length_um,279803
