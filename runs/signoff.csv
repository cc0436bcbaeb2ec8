name,figure,value
binner,bench_binning_bound_cycles,2298
binner,bench_binning_cycles,2295
binner,bench_replay_idle_cycles,0
binner,bench_turnaround_cycles,10
binner,binning_excess_cycles,-3
binner,cell_area_um2,1843.54
binner,core_area_um2,160744
binner,die_area_um2,160744
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,0.006808
binner,period_ns,1.176
binner,power_mw,280.5
binner,setup_slack_ns,0.060357
binner,synth_cells,7730
binner,timed_endpoints,13246
binner,wire_length_um,176826
binner-eco1,bench_binning_bound_cycles,2298
binner-eco1,bench_binning_cycles,2295
binner-eco1,bench_replay_idle_cycles,0
binner-eco1,bench_turnaround_cycles,10
binner-eco1,binning_excess_cycles,-3
binner-eco1,cell_area_um2,1816.1
binner-eco1,core_area_um2,160744
binner-eco1,die_area_um2,160744
binner-eco1,excepted_endpoints,0
binner-eco1,exceptions,2
binner-eco1,hold_slack_ns,0.009604
binner-eco1,period_ns,1.176
binner-eco1,power_mw,280.514
binner-eco1,setup_slack_ns,0.018084
binner-eco1,synth_cells,7654
binner-eco1,timed_endpoints,13254
binner-eco1,wire_length_um,177881
binner_900,bench_binning_bound_cycles,2298
binner_900,bench_binning_cycles,2295
binner_900,bench_replay_idle_cycles,0
binner_900,bench_turnaround_cycles,10
binner_900,binning_excess_cycles,-3
binner_900,cell_area_um2,1810.6
binner_900,core_area_um2,160744
binner_900,die_area_um2,160744
binner_900,excepted_endpoints,0
binner_900,exceptions,2
binner_900,hold_slack_ns,0.006569
binner_900,period_ns,1.111
binner_900,power_mw,126.315
binner_900,setup_slack_ns,0.074346
binner_900,synth_cells,7619
binner_900,timed_endpoints,13254
binner_900,wire_length_um,177204
binner_partition,bench_binning_bound_cycles,2298
binner_partition,bench_binning_cycles,2295
binner_partition,bench_replay_idle_cycles,0
binner_partition,bench_turnaround_cycles,10
binner_partition,cell_area_um2,3194.7
binner_partition,core_area_um2,12926
binner_partition,die_area_um2,13426.1
binner_partition,excepted_endpoints,0
binner_partition,exceptions,2
binner_partition,hold_slack_ns,0.015827
binner_partition,period_ns,1.176
binner_partition,power_mw,34.2957
binner_partition,setup_slack_ns,0.118171
binner_partition,synth_cells,16683
binner_partition,timed_endpoints,20148
binner_partition,wire_length_um,160684
binner_partition_900,bench_binning_bound_cycles,2298
binner_partition_900,bench_binning_cycles,2295
binner_partition_900,bench_replay_idle_cycles,0
binner_partition_900,bench_turnaround_cycles,10
binner_partition_900,cell_area_um2,3149.78
binner_partition_900,core_area_um2,12926
binner_partition_900,die_area_um2,13426.1
binner_partition_900,excepted_endpoints,0
binner_partition_900,exceptions,2
binner_partition_900,hold_slack_ns,0.009138
binner_partition_900,period_ns,1.111
binner_partition_900,power_mw,15.1266
binner_partition_900,setup_slack_ns,0.074223
binner_partition_900,synth_cells,16794
binner_partition_900,timed_endpoints,20168
binner_partition_900,wire_length_um,158612
