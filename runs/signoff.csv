name,figure,value
nosing_cmb,bench_dry_close_beats_pct,100
nosing_cmb,bench_fence_rate_d16_k128,100
nosing_cmb,bench_fence_rate_d16_k128_header_beats_per_message,0.2911
nosing_cmb,bench_fence_rate_d16_k128_messages_per_batch,3.436
nosing_cmb,bench_fence_rate_d32_k64,100
nosing_cmb,bench_fence_rate_d32_k64_header_beats_per_message,0.47
nosing_cmb,bench_fence_rate_d32_k64_messages_per_batch,2.128
nosing_cmb,bench_fenced_beats_pct,100
nosing_cmb,bench_hot_beats_pct,100
nosing_cmb,bench_latency_ns,9.58
nosing_cmb,bench_light_d1,100
nosing_cmb,bench_light_d1_header_beats_per_message,0.2433
nosing_cmb,bench_light_d1_idle,93.8
nosing_cmb,bench_light_d1_idle_header_beats_per_message,0.2435
nosing_cmb,bench_light_d1_idle_messages_per_batch,4.106
nosing_cmb,bench_light_d1_messages_per_batch,4.109
nosing_cmb,bench_light_d2,100
nosing_cmb,bench_light_d2_header_beats_per_message,0.2485
nosing_cmb,bench_light_d2_idle,96.183
nosing_cmb,bench_light_d2_idle_header_beats_per_message,0.2493
nosing_cmb,bench_light_d2_idle_messages_per_batch,4.02
nosing_cmb,bench_light_d2_messages_per_batch,4.032
nosing_cmb,bench_link_beats_pct,100
nosing_cmb,bench_round_robin_beats_pct,100
nosing_cmb,bench_window48_beats_pct,100
nosing_cmb,bench_workload_header_beats_per_message,0.2569
nosing_cmb,bench_workload_messages_per_batch,3.892
nosing_cmb,cell_area_um2,9501.95
nosing_cmb,core_area_um2,58368.5
nosing_cmb,die_area_um2,60669.6
nosing_cmb,excepted_endpoints,310
nosing_cmb,exceptions,13
nosing_cmb,hold_slack_ns,0.010442
nosing_cmb,max_delays_ns,2.18
nosing_cmb,period_ns,0.798
nosing_cmb,power_mw,141.939
nosing_cmb,setup_slack_ns,0.036162
nosing_cmb,synth_cells,53314
nosing_cmb,timed_endpoints,69683
nosing_cmb,wire_length_um,581805
nosing_cmb_wide,bench_dry_close_beats_pct,100
nosing_cmb_wide,bench_fence_rate_d16_k128,100
nosing_cmb_wide,bench_fence_rate_d16_k128_header_beats_per_message,0.2911
nosing_cmb_wide,bench_fence_rate_d16_k128_messages_per_batch,3.436
nosing_cmb_wide,bench_fence_rate_d32_k64,100
nosing_cmb_wide,bench_fence_rate_d32_k64_header_beats_per_message,0.47
nosing_cmb_wide,bench_fence_rate_d32_k64_messages_per_batch,2.128
nosing_cmb_wide,bench_fenced_beats_pct,100
nosing_cmb_wide,bench_hot_beats_pct,100
nosing_cmb_wide,bench_latency_ns,9.58
nosing_cmb_wide,bench_light_d1,100
nosing_cmb_wide,bench_light_d1_header_beats_per_message,0.2433
nosing_cmb_wide,bench_light_d1_idle,93.8
nosing_cmb_wide,bench_light_d1_idle_header_beats_per_message,0.2435
nosing_cmb_wide,bench_light_d1_idle_messages_per_batch,4.106
nosing_cmb_wide,bench_light_d1_messages_per_batch,4.109
nosing_cmb_wide,bench_light_d2,100
nosing_cmb_wide,bench_light_d2_header_beats_per_message,0.2485
nosing_cmb_wide,bench_light_d2_idle,96.183
nosing_cmb_wide,bench_light_d2_idle_header_beats_per_message,0.2493
nosing_cmb_wide,bench_light_d2_idle_messages_per_batch,4.02
nosing_cmb_wide,bench_light_d2_messages_per_batch,4.032
nosing_cmb_wide,bench_link_beats_pct,100
nosing_cmb_wide,bench_round_robin_beats_pct,100
nosing_cmb_wide,bench_window48_beats_pct,100
nosing_cmb_wide,bench_workload_header_beats_per_message,0.2569
nosing_cmb_wide,bench_workload_messages_per_batch,3.892
nosing_cmb_wide,cell_area_um2,9545.76
nosing_cmb_wide,core_area_um2,58368.5
nosing_cmb_wide,die_area_um2,60669.6
nosing_cmb_wide,excepted_endpoints,310
nosing_cmb_wide,exceptions,13
nosing_cmb_wide,hold_slack_ns,0.008757
nosing_cmb_wide,max_delays_ns,2.18
nosing_cmb_wide,period_ns,0.798
nosing_cmb_wide,power_mw,129.889
nosing_cmb_wide,setup_slack_ns,0.047151
nosing_cmb_wide,synth_cells,53710
nosing_cmb_wide,timed_endpoints,69315
nosing_cmb_wide,wire_length_um,571200
