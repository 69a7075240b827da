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
nht,hold_slack_ns,0.017749
nht,max_delays_ns,0.84
nht,period_ns,0.84
nht,power_mw,123.01
nht,setup_slack_ns,0.028343
nht,synth_cells,56497
nht,timed_endpoints,42650
nht,wire_length_um,1.09776e+06
