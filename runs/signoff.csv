name,figure,value
kohala_tsg,bench_cycles,5509
kohala_tsg,bench_max_start_latency,11
kohala_tsg,bench_samples_per_kcycle,6000
kohala_tsg,bench_soft_start_edges,14
kohala_tsg,bench_window_end_ns,46907
kohala_tsg,bench_window_start_ns,18974
kohala_tsg,cell_area_um2,228839
kohala_tsg,core_area_um2,4.6984e+06
kohala_tsg,die_area_um2,4.72706e+06
kohala_tsg,excepted_endpoints,3252
kohala_tsg,exceptions,8
kohala_tsg,hold_slack_ns,0.078259
kohala_tsg,max_delays_ns,8.68
kohala_tsg,period_ns,8.68
kohala_tsg,power_mw,122.413
kohala_tsg,setup_slack_ns,1.38945
kohala_tsg,synth_cells,10604
kohala_tsg,timed_endpoints,10829
kohala_tsg,wire_length_um,1.62372e+06
kohala_tsg-eco2,bench_cycles,5509
kohala_tsg-eco2,bench_max_start_latency,11
kohala_tsg-eco2,bench_samples_per_kcycle,6000
kohala_tsg-eco2,bench_soft_start_edges,14
kohala_tsg-eco2,bench_window_end_ns,46907
kohala_tsg-eco2,bench_window_start_ns,18974
kohala_tsg-eco2,cell_area_um2,228426
kohala_tsg-eco2,core_area_um2,4.6984e+06
kohala_tsg-eco2,die_area_um2,4.72706e+06
kohala_tsg-eco2,excepted_endpoints,3236
kohala_tsg-eco2,exceptions,8
kohala_tsg-eco2,hold_slack_ns,0.077304
kohala_tsg-eco2,max_delays_ns,8.68
kohala_tsg-eco2,period_ns,8.68
kohala_tsg-eco2,power_mw,120.218
kohala_tsg-eco2,setup_slack_ns,1.12591
kohala_tsg-eco2,synth_cells,10590
kohala_tsg-eco2,timed_endpoints,10813
kohala_tsg-eco2,wire_length_um,1.63609e+06
tsg_source,bench_cycles,5509
tsg_source,bench_max_start_latency,11
tsg_source,bench_samples_per_kcycle,6000
tsg_source,bench_soft_start_edges,14
tsg_source,bench_window_end_ns,46907
tsg_source,bench_window_start_ns,18974
tsg_source,cell_area_um2,381062
tsg_source,core_area_um2,848686
tsg_source,die_area_um2,1.02954e+06
tsg_source,excepted_endpoints,0
tsg_source,exceptions,2
tsg_source,hold_slack_ns,0.10848
tsg_source,period_ns,8.68
tsg_source,power_mw,23.3652
tsg_source,setup_slack_ns,1.19196
tsg_source,synth_cells,20244
tsg_source,timed_endpoints,17506
tsg_source,wire_length_um,1.28626e+06
