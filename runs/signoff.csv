name,figure,value
tsg_source,bench_cycles,5509
tsg_source,bench_max_start_latency,11
tsg_source,bench_samples_per_kcycle,6000
tsg_source,bench_window_end_ns,46907
tsg_source,bench_window_start_ns,18974
tsg_source,cell_area_um2,332247
tsg_source,core_area_um2,912259
tsg_source,die_area_um2,925344
tsg_source,excepted_endpoints,0
tsg_source,exceptions,2
tsg_source,hold_slack_ns,0.083639
tsg_source,period_ns,8.68
tsg_source,power_mw,20.1012
tsg_source,setup_slack_ns,1.07152
tsg_source,synth_cells,18067
tsg_source,timed_endpoints,15862
tsg_source,wire_length_um,1.14776e+06
