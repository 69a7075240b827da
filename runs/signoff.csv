name,figure,value
nht,bench_cycles,8583
nht,bench_latency_cycles,18
nht,bench_lookups_per_cycle,3.998
nht,bench_workload_end_ns,7164
nht,bench_workload_start_ns,444
nht,cell_area_um2,11238.5
nht,core_area_um2,62915.4
nht,die_area_um2,64922.5
nht,excepted_endpoints,8
nht,exceptions,8
nht,hold_slack_ns,0.017838
nht,max_delays_ns,0.84
nht,period_ns,0.84
nht,power_mw,123.01
nht,setup_slack_ns,0.025656
nht,synth_cells,56747
nht,timed_endpoints,42650
nht,wire_length_um,1.09778e+06
nht16,bench_cycles,8583
nht16,bench_latency_cycles,18
nht16,bench_lookups_per_cycle,3.998
nht16,bench_workload_end_ns,7164
nht16,bench_workload_start_ns,444
nht16,cell_area_um2,13351.2
nht16,core_area_um2,71624.9
nht16,die_area_um2,73764.9
nht16,excepted_endpoints,8
nht16,exceptions,8
nht16,hold_slack_ns,0.014987
nht16,max_delays_ns,0.84
nht16,period_ns,0.84
nht16,power_mw,141.637
nht16,setup_slack_ns,0.012759
nht16,synth_cells,66178
nht16,timed_endpoints,46886
nht16,wire_length_um,1.4805e+06
nht16_1250,bench_cycles,8583
nht16_1250,bench_latency_cycles,18
nht16_1250,bench_lookups_per_cycle,3.998
nht16_1250,bench_workload_end_ns,6822
nht16_1250,bench_workload_start_ns,422
nht16_1250,cell_area_um2,13152.2
nht16_1250,core_area_um2,71624.9
nht16_1250,die_area_um2,73764.9
nht16_1250,excepted_endpoints,8
nht16_1250,exceptions,8
nht16_1250,hold_slack_ns,0.019285
nht16_1250,max_delays_ns,1.64
nht16_1250,period_ns,0.8
nht16_1250,power_mw,147.118
nht16_1250,setup_slack_ns,0.013654
nht16_1250,synth_cells,66494
nht16_1250,timed_endpoints,46928
nht16_1250,wire_length_um,1.40908e+06
