name,figure,value
smu,bench_band_cycles,9595
smu,bench_comparators,8
smu,bench_window_from_ns,270074
smu,bench_window_to_ns,403408
smu,cell_area_um2,1.05881e+06
smu,core_area_um2,1.19042e+07
smu,die_area_um2,1.20113e+07
smu,excepted_endpoints,2932
smu,exceptions,22
smu,hold_slack_ns,0.093414
smu,matching_cycles_at_six,12793.3
smu,max_delays_ns,8.547
smu,period_ns,8.547
smu,power_mw,84.57
smu,setup_slack_ns,0.71153
smu,synth_cells,40547
smu,timed_endpoints,44207
smu,wire_length_um,5.85836e+06
smu_eco,bench_band_cycles,9595
smu_eco,bench_comparators,8
smu_eco,bench_window_from_ns,270023
smu_eco,bench_window_to_ns,403356
smu_eco,cell_area_um2,1.03532e+06
smu_eco,core_area_um2,1.19042e+07
smu_eco,die_area_um2,1.20113e+07
smu_eco,excepted_endpoints,2932
smu_eco,exceptions,22
smu_eco,hold_slack_ns,0.083815
smu_eco,matching_cycles_at_six,12793.3
smu_eco,max_delays_ns,8.547
smu_eco,period_ns,8.547
smu_eco,power_mw,81.9506
smu_eco,setup_slack_ns,0.715683
smu_eco,synth_cells,40563
smu_eco,timed_endpoints,44135
smu_eco,wire_length_um,5.78355e+06
smu_partition,bench_band_cycles,9595
smu_partition,bench_comparators,8
smu_partition,bench_window_from_ns,270074
smu_partition,bench_window_to_ns,403408
smu_partition,cell_area_um2,466364
smu_partition,core_area_um2,1.31651e+06
smu_partition,die_area_um2,1.35546e+06
smu_partition,excepted_endpoints,0
smu_partition,exceptions,2
smu_partition,hold_slack_ns,0.086587
smu_partition,period_ns,8.547
smu_partition,power_mw,13.7526
smu_partition,setup_slack_ns,1.39524
smu_partition,synth_cells,14455
smu_partition,timed_endpoints,22862
smu_partition,wire_length_um,1.92836e+06
