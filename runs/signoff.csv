name,figure,value
hawfinch,bench_capture_report_clocks,292
hawfinch,bench_capture_sweep_step_0,-17
hawfinch,bench_capture_sweep_step_1,-11
hawfinch,bench_capture_sweep_step_2,-11
hawfinch,bench_commit_frame_clocks_A,839
hawfinch,bench_commit_frame_clocks_B,562
hawfinch,bench_commit_switch_gap_A,15
hawfinch,bench_commit_switch_gap_B,12
hawfinch,bench_cycles,5235
hawfinch,bench_first_sample_both_clocks,36
hawfinch,bench_first_sample_sample_a_clocks,37
hawfinch,bench_first_sample_sample_b_clocks,35
hawfinch,bench_fit_candidates_matched,1
hawfinch,bench_fit_capture_start,-6
hawfinch,bench_frame_reset_applied,1
hawfinch,bench_frame_reset_discarded,0
hawfinch,bench_frame_reset_point,827
hawfinch,bench_judged_samples,20183
hawfinch,bench_latency_clocks,14
hawfinch,bench_relock_clocks,8
hawfinch,bench_relock_first_edges_open,0
hawfinch,bench_relock_from_select_clocks,15
hawfinch,bench_relock_from_select_least_clocks,12
hawfinch,bench_relock_least_clocks,5
hawfinch,bench_reset_drops_pair_counted,2
hawfinch,bench_reset_drops_points,37
hawfinch,bench_reset_drops_points_counted,29
hawfinch,bench_reset_release_clocks,36
hawfinch,bench_samples_per_clock,4
hawfinch,bench_status_order_alone,22
hawfinch,bench_status_order_reports,42
hawfinch,bench_status_order_together,26
hawfinch,bench_switch_edges_judged,40
hawfinch,bench_switch_sweep_points,144
hawfinch,bench_switch_sweep_words_discarded,1
hawfinch,bench_update_cycles,246
hawfinch,bench_workload_end_ns,4664.9
hawfinch,bench_workload_start_ns,2843.8
hawfinch,cell_area_um2,6410.68
hawfinch,core_area_um2,50463.1
hawfinch,die_area_um2,50463.1
hawfinch,excepted_endpoints,3396
hawfinch,exceptions,22
hawfinch,hold_slack_ns,0.000896
hawfinch,max_delays_ns,1.35
hawfinch,period_ns,0.9042
hawfinch,power_mw,152.069
hawfinch,setup_slack_ns,0.016608
hawfinch,synth_cells,31685
hawfinch,timed_endpoints,46093
hawfinch,wire_length_um,396793
hawfinch_eco1,bench_capture_report_clocks,292
hawfinch_eco1,bench_capture_sweep_step_0,-17
hawfinch_eco1,bench_capture_sweep_step_1,-11
hawfinch_eco1,bench_capture_sweep_step_2,-11
hawfinch_eco1,bench_commit_frame_clocks_A,839
hawfinch_eco1,bench_commit_frame_clocks_B,562
hawfinch_eco1,bench_commit_switch_gap_A,15
hawfinch_eco1,bench_commit_switch_gap_B,12
hawfinch_eco1,bench_cycles,5235
hawfinch_eco1,bench_first_sample_both_clocks,36
hawfinch_eco1,bench_first_sample_sample_a_clocks,37
hawfinch_eco1,bench_first_sample_sample_b_clocks,35
hawfinch_eco1,bench_fit_candidates_matched,1
hawfinch_eco1,bench_fit_capture_start,-6
hawfinch_eco1,bench_frame_reset_applied,1
hawfinch_eco1,bench_frame_reset_discarded,0
hawfinch_eco1,bench_frame_reset_point,827
hawfinch_eco1,bench_judged_samples,20183
hawfinch_eco1,bench_latency_clocks,14
hawfinch_eco1,bench_relock_clocks,8
hawfinch_eco1,bench_relock_first_edges_open,0
hawfinch_eco1,bench_relock_from_select_clocks,15
hawfinch_eco1,bench_relock_from_select_least_clocks,12
hawfinch_eco1,bench_relock_least_clocks,5
hawfinch_eco1,bench_reset_release_clocks,36
hawfinch_eco1,bench_samples_per_clock,4
hawfinch_eco1,bench_status_order_alone,22
hawfinch_eco1,bench_status_order_reports,42
hawfinch_eco1,bench_status_order_together,26
hawfinch_eco1,bench_switch_edges_judged,40
hawfinch_eco1,bench_switch_sweep_points,144
hawfinch_eco1,bench_switch_sweep_words_discarded,1
hawfinch_eco1,bench_update_cycles,246
hawfinch_eco1,bench_workload_end_ns,4664.9
hawfinch_eco1,bench_workload_start_ns,2843.8
hawfinch_eco1,cell_area_um2,6678.24
hawfinch_eco1,core_area_um2,50463.1
hawfinch_eco1,die_area_um2,50463.1
hawfinch_eco1,excepted_endpoints,3118
hawfinch_eco1,exceptions,18
hawfinch_eco1,hold_slack_ns,0.009393
hawfinch_eco1,max_delays_ns,0.9
hawfinch_eco1,period_ns,0.9042
hawfinch_eco1,power_mw,152.419
hawfinch_eco1,setup_slack_ns,0.027062
hawfinch_eco1,synth_cells,31121
hawfinch_eco1,timed_endpoints,46186
hawfinch_eco1,wire_length_um,454349
hawfinch_lane,bench_commit_frame_clocks_A,839
hawfinch_lane,bench_commit_frame_clocks_B,562
hawfinch_lane,bench_commit_switch_gap_A,15
hawfinch_lane,bench_commit_switch_gap_B,12
hawfinch_lane,bench_cycles,5235
hawfinch_lane,bench_fit_candidates_matched,1
hawfinch_lane,bench_fit_capture_start,-6
hawfinch_lane,bench_judged_samples,20183
hawfinch_lane,bench_latency_clocks,14
hawfinch_lane,bench_relock_clocks,8
hawfinch_lane,bench_relock_first_edges_open,0
hawfinch_lane,bench_relock_from_select_clocks,15
hawfinch_lane,bench_relock_from_select_least_clocks,12
hawfinch_lane,bench_relock_least_clocks,5
hawfinch_lane,bench_reset_drops_pair_counted,2
hawfinch_lane,bench_reset_drops_points,37
hawfinch_lane,bench_reset_drops_points_counted,29
hawfinch_lane,bench_reset_release_clocks,36
hawfinch_lane,bench_samples_per_clock,4
hawfinch_lane,bench_switch_edges_judged,40
hawfinch_lane,bench_update_cycles,246
hawfinch_lane,bench_workload_end_ns,4664.9
hawfinch_lane,bench_workload_start_ns,2843.8
hawfinch_lane,cell_area_um2,3638.45
hawfinch_lane,core_area_um2,6154.51
hawfinch_lane,die_area_um2,6327.72
hawfinch_lane,excepted_endpoints,0
hawfinch_lane,exceptions,1
hawfinch_lane,hold_slack_ns,0.005551
hawfinch_lane,period_ns,0.9042
hawfinch_lane,power_mw,14.9314
hawfinch_lane,setup_slack_ns,0.019538
hawfinch_lane,synth_cells,21818
hawfinch_lane,timed_endpoints,33772
hawfinch_lane,wire_length_um,112228
