name,figure,value
smu_partition,bench_band_cycles,9595
smu_partition,bench_comparators,8
smu_partition,cell_area_um2,467330
smu_partition,core_area_um2,1.31651e+06
smu_partition,die_area_um2,1.35546e+06
smu_partition,excepted_endpoints,0
smu_partition,exceptions,2
smu_partition,hold_slack_ns,0.057453
smu_partition,period_ns,8.547
smu_partition,power_mw,8.9894
smu_partition,setup_slack_ns,1.0387
smu_partition,synth_cells,14823
smu_partition,timed_endpoints,23146
smu_partition,wire_length_um,1.94501e+06
