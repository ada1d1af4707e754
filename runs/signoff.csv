name,figure,value
mrs,bench_cycles,22446
mrs,bench_ref_latency_cycles,18
mrs,bench_throughput_pct,100
mrs,cell_area_um2,3182.04
mrs,core_area_um2,146285
mrs,die_area_um2,147526
mrs,excepted_endpoints,353
mrs,exceptions,16
mrs,hold_slack_ns,0.011818
mrs,max_delays_ns,0.8333
mrs,period_ns,0.8333
mrs,power_mw,463.362
mrs,setup_slack_ns,0.005609
mrs,synth_cells,12185
mrs,timed_endpoints,18850
mrs,wire_length_um,416142
mrs_eco,bench_cycles,25083
mrs_eco,bench_ref_latency_cycles,18
mrs_eco,bench_throughput_pct,100
mrs_eco,cell_area_um2,3182.04
mrs_eco,core_area_um2,146285
mrs_eco,die_area_um2,147526
mrs_eco,excepted_endpoints,353
mrs_eco,exceptions,16
mrs_eco,hold_slack_ns,0.011818
mrs_eco,max_delays_ns,0.8333
mrs_eco,period_ns,0.8333
mrs_eco,power_mw,462.677
mrs_eco,setup_slack_ns,0.005609
mrs_eco,synth_cells,12185
mrs_eco,timed_endpoints,18850
mrs_eco,wire_length_um,416142
mrs_slice,bench_cycles,22446
mrs_slice,bench_ref_latency_cycles,18
mrs_slice,bench_throughput_pct,100
mrs_slice,cell_area_um2,3939.69
mrs_slice,core_area_um2,12925.1
mrs_slice,die_area_um2,13420.9
mrs_slice,excepted_endpoints,0
mrs_slice,exceptions,2
mrs_slice,hold_slack_ns,0.013116
mrs_slice,period_ns,0.8333
mrs_slice,power_mw,56.874
mrs_slice,setup_slack_ns,0.010743
mrs_slice,synth_cells,17229
mrs_slice,timed_endpoints,27224
mrs_slice,wire_length_um,166800
mrs_slice_eco,bench_cycles,25083
mrs_slice_eco,bench_ref_latency_cycles,18
mrs_slice_eco,bench_throughput_pct,100
mrs_slice_eco,cell_area_um2,3983.36
mrs_slice_eco,core_area_um2,12925.1
mrs_slice_eco,die_area_um2,13420.9
mrs_slice_eco,excepted_endpoints,0
mrs_slice_eco,exceptions,2
mrs_slice_eco,frozen_kept_pct,96.8114
mrs_slice_eco,hold_slack_ns,0.01235
mrs_slice_eco,period_ns,0.8333
mrs_slice_eco,power_mw,56.8086
mrs_slice_eco,setup_slack_ns,0.00912
mrs_slice_eco,synth_cells,17526
mrs_slice_eco,timed_endpoints,27324
mrs_slice_eco,wire_length_um,184436
