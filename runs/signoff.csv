name,figure,value
flycatcher_dpd,bench_drive_latency_cycles,9
flycatcher_dpd,bench_drive_samples_per_cycle,2
flycatcher_dpd,bench_fir_taps,4
flycatcher_dpd,bench_train_cycles_per_sample,11
flycatcher_dpd,cell_area_um2,7102.68
flycatcher_dpd,core_area_um2,25463.2
flycatcher_dpd,die_area_um2,28060.4
flycatcher_dpd,excepted_endpoints,664
flycatcher_dpd,exceptions,19
flycatcher_dpd,hold_slack_ns,0.015011
flycatcher_dpd,max_delays_ns,0.7
flycatcher_dpd,period_ns,0.888889
flycatcher_dpd,power_mw,113.523
flycatcher_dpd,setup_slack_ns,0.033096
flycatcher_dpd,synth_cells,43289
flycatcher_dpd,timed_endpoints,28578
flycatcher_dpd,train_cycles_over_taps,7
flycatcher_dpd,wire_length_um,306167
host_bus_eco,bench_drive_latency_cycles,9
host_bus_eco,bench_drive_samples_per_cycle,2
host_bus_eco,bench_fir_taps,4
host_bus_eco,bench_train_cycles_per_sample,11
host_bus_eco,cell_area_um2,7103.48
host_bus_eco,core_area_um2,25463.2
host_bus_eco,die_area_um2,28060.4
host_bus_eco,excepted_endpoints,868
host_bus_eco,exceptions,19
host_bus_eco,hold_slack_ns,0.015011
host_bus_eco,max_delays_ns,0.7
host_bus_eco,period_ns,0.888889
host_bus_eco,power_mw,113.523
host_bus_eco,setup_slack_ns,0.033096
host_bus_eco,synth_cells,43296
host_bus_eco,timed_endpoints,28578
host_bus_eco,train_cycles_over_taps,7
host_bus_eco,wire_length_um,306223
release_1.2,bench_drive_latency_cycles,9
release_1.2,bench_drive_samples_per_cycle,2
release_1.2,bench_fir_taps,4
release_1.2,bench_train_cycles_per_sample,11
release_1.2,cell_area_um2,7101.17
release_1.2,core_area_um2,25463.2
release_1.2,die_area_um2,28060.4
release_1.2,excepted_endpoints,872
release_1.2,exceptions,19
release_1.2,hold_slack_ns,0.0148
release_1.2,max_delays_ns,0.7
release_1.2,period_ns,0.888889
release_1.2,power_mw,112.781
release_1.2,setup_slack_ns,0.032771
release_1.2,synth_cells,43189
release_1.2,timed_endpoints,28582
release_1.2,train_cycles_over_taps,7
release_1.2,wire_length_um,305907
release_1.3,bench_drive_latency_cycles,9
release_1.3,bench_drive_samples_per_cycle,2
release_1.3,bench_fir_taps,4
release_1.3,bench_train_cycles_per_sample,11
release_1.3,cell_area_um2,6536.46
release_1.3,core_area_um2,25463.2
release_1.3,die_area_um2,28060.4
release_1.3,excepted_endpoints,872
release_1.3,exceptions,19
release_1.3,hold_slack_ns,0.018457
release_1.3,max_delays_ns,0.7
release_1.3,period_ns,0.888889
release_1.3,power_mw,78.0465
release_1.3,setup_slack_ns,0.042101
release_1.3,synth_cells,39341
release_1.3,timed_endpoints,28628
release_1.3,train_cycles_over_taps,7
release_1.3,wire_length_um,296361
release_2.0,bench_drive_latency_cycles,10
release_2.0,bench_drive_samples_per_cycle,2
release_2.0,bench_fir_taps,4
release_2.0,bench_train_cycles_per_sample,11
release_2.0,cell_area_um2,7465.95
release_2.0,core_area_um2,25463.2
release_2.0,die_area_um2,28060.4
release_2.0,excepted_endpoints,872
release_2.0,exceptions,19
release_2.0,hold_slack_ns,0.018165
release_2.0,max_delays_ns,0.7
release_2.0,period_ns,0.8
release_2.0,power_mw,91.0019
release_2.0,setup_slack_ns,0.039847
release_2.0,synth_cells,45043
release_2.0,timed_endpoints,34212
release_2.0,train_cycles_over_taps,7
release_2.0,wire_length_um,319379
release_2.1,bench_drive_latency_cycles,10
release_2.1,bench_drive_samples_per_cycle,2
release_2.1,bench_fir_taps,4
release_2.1,bench_train_cycles_per_sample,11
release_2.1,cell_area_um2,7587.52
release_2.1,core_area_um2,25463.2
release_2.1,die_area_um2,28060.4
release_2.1,excepted_endpoints,872
release_2.1,exceptions,19
release_2.1,hold_slack_ns,0.017976
release_2.1,max_delays_ns,0.7
release_2.1,period_ns,0.8
release_2.1,power_mw,91.3365
release_2.1,setup_slack_ns,0.039483
release_2.1,synth_cells,45043
release_2.1,timed_endpoints,34420
release_2.1,train_cycles_over_taps,7
release_2.1,wire_length_um,323163
release_2.2,bench_drive_latency_cycles,10
release_2.2,bench_drive_samples_per_cycle,2
release_2.2,bench_fir_taps,4
release_2.2,bench_train_cycles_per_sample,11
release_2.2,cell_area_um2,7587.52
release_2.2,core_area_um2,25463.2
release_2.2,die_area_um2,28060.4
release_2.2,excepted_endpoints,872
release_2.2,exceptions,19
release_2.2,hold_slack_ns,0.017976
release_2.2,max_delays_ns,0.7
release_2.2,period_ns,0.8
release_2.2,power_mw,91.0883
release_2.2,setup_slack_ns,0.038618
release_2.2,synth_cells,45219
release_2.2,timed_endpoints,34432
release_2.2,train_cycles_over_taps,7
release_2.2,wire_length_um,323808
release_2.3,bench_drive_latency_cycles,10
release_2.3,bench_drive_samples_per_cycle,2
release_2.3,bench_fir_taps,4
release_2.3,bench_train_cycles_per_sample,11
release_2.3,cell_area_um2,7587.52
release_2.3,core_area_um2,25463.2
release_2.3,die_area_um2,28060.4
release_2.3,excepted_endpoints,872
release_2.3,exceptions,19
release_2.3,hold_slack_ns,0.017981
release_2.3,max_delays_ns,0.7
release_2.3,period_ns,0.8
release_2.3,power_mw,91.0887
release_2.3,setup_slack_ns,0.034019
release_2.3,synth_cells,44553
release_2.3,timed_endpoints,34440
release_2.3,train_cycles_over_taps,7
release_2.3,wire_length_um,324630
