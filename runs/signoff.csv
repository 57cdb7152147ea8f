name,figure,value
hawfinch,bench_cycles,5243
hawfinch,bench_fit_candidates_matched,1
hawfinch,bench_fit_capture_start,-6
hawfinch,bench_judged_samples,20183
hawfinch,bench_latency_clocks,14
hawfinch,bench_relock_clocks,18
hawfinch,bench_reset_release_clocks,37
hawfinch,bench_samples_per_clock,4
hawfinch,bench_update_cycles,246
hawfinch,bench_workload_end_ns,4671.1
hawfinch,bench_workload_start_ns,2850.4
hawfinch,cell_area_um2,6512.81
hawfinch,core_area_um2,54442
hawfinch,die_area_um2,54442
hawfinch,excepted_endpoints,3102
hawfinch,exceptions,18
hawfinch,hold_slack_ns,0.006373
hawfinch,max_delays_ns,0.9
hawfinch,period_ns,0.9042
hawfinch,power_mw,151.5
hawfinch,setup_slack_ns,0.020302
hawfinch,synth_cells,31497
hawfinch,timed_endpoints,46123
hawfinch,wire_length_um,401515
hawfinch_lane,bench_cycles,5243
hawfinch_lane,bench_fit_candidates_matched,1
hawfinch_lane,bench_fit_capture_start,-6
hawfinch_lane,bench_judged_samples,20183
hawfinch_lane,bench_latency_clocks,14
hawfinch_lane,bench_relock_clocks,18
hawfinch_lane,bench_reset_release_clocks,37
hawfinch_lane,bench_samples_per_clock,4
hawfinch_lane,bench_update_cycles,246
hawfinch_lane,bench_workload_end_ns,4671.1
hawfinch_lane,bench_workload_start_ns,2850.4
hawfinch_lane,cell_area_um2,3633.7
hawfinch_lane,core_area_um2,7113
hawfinch_lane,die_area_um2,7297.29
hawfinch_lane,excepted_endpoints,0
hawfinch_lane,exceptions,1
hawfinch_lane,hold_slack_ns,0.006364
hawfinch_lane,period_ns,0.9042
hawfinch_lane,power_mw,14.7848
hawfinch_lane,setup_slack_ns,0.02427
hawfinch_lane,synth_cells,21818
hawfinch_lane,timed_endpoints,33772
hawfinch_lane,wire_length_um,117331
