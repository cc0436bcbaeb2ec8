name,figure,value
binner,bench_binning_bound_cycles,2298
binner,bench_binning_cycles,2295
binner,bench_replay_idle_cycles,0
binner,bench_turnaround_cycles,10
binner,binning_excess_cycles,-3
binner,cell_area_um2,1821.19
binner,core_area_um2,155883
binner,die_area_um2,155883
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,0.006523
binner,period_ns,1.176
binner,power_mw,278.185
binner,setup_slack_ns,0.018941
binner,synth_cells,7641
binner,timed_endpoints,13246
binner,wire_length_um,175874
binner_partition,bench_binning_bound_cycles,2298
binner_partition,bench_binning_cycles,2295
binner_partition,bench_replay_idle_cycles,0
binner_partition,bench_turnaround_cycles,10
binner_partition,cell_area_um2,3121.26
binner_partition,core_area_um2,12471.7
binner_partition,die_area_um2,12962.8
binner_partition,excepted_endpoints,0
binner_partition,exceptions,2
binner_partition,hold_slack_ns,0.016928
binner_partition,period_ns,1.176
binner_partition,power_mw,34.0159
binner_partition,setup_slack_ns,0.118558
binner_partition,synth_cells,14496
binner_partition,timed_endpoints,19340
binner_partition,wire_length_um,145963
