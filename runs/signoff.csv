name,figure,value
smu,bench_band_cycles,9595
smu,bench_comparators,8
smu,cell_area_um2,1.06797e+06
smu,core_area_um2,1.19042e+07
smu,die_area_um2,1.20113e+07
smu,excepted_endpoints,2932
smu,exceptions,22
smu,hold_slack_ns,0.063346
smu,matching_cycles_at_six,12793.3
smu,max_delays_ns,8.547
smu,period_ns,8.547
smu,power_mw,59.017
smu,setup_slack_ns,0.045609
smu,synth_cells,42646
smu,timed_endpoints,44046
smu,wire_length_um,7.0462e+06
smu_partition,bench_band_cycles,9595
smu_partition,bench_comparators,8
smu_partition,cell_area_um2,467330
smu_partition,core_area_um2,1.31651e+06
smu_partition,die_area_um2,1.35546e+06
smu_partition,excepted_endpoints,0
smu_partition,exceptions,2
smu_partition,hold_slack_ns,0.057453
smu_partition,period_ns,8.547
smu_partition,power_mw,8.96961
smu_partition,setup_slack_ns,1.0387
smu_partition,synth_cells,14823
smu_partition,timed_endpoints,23146
smu_partition,wire_length_um,1.94501e+06
