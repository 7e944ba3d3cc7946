name,figure,value
nosing_cmb,bench_dry_close_beats_pct,100
nosing_cmb,bench_fence_light_d2_k8,74.833
nosing_cmb,bench_fence_light_d2_k8_header_beats_per_message,0.3475
nosing_cmb,bench_fence_light_d2_k8_messages_per_batch,2.878
nosing_cmb,bench_fence_rate_d16_k128,100
nosing_cmb,bench_fence_rate_d16_k128_header_beats_per_message,0.2995
nosing_cmb,bench_fence_rate_d16_k128_messages_per_batch,3.339
nosing_cmb,bench_fence_rate_d1_k8,100
nosing_cmb,bench_fence_rate_d1_k8_header_beats_per_message,0.3277
nosing_cmb,bench_fence_rate_d1_k8_messages_per_batch,3.052
nosing_cmb,bench_fence_rate_d2_k8,100
nosing_cmb,bench_fence_rate_d2_k8_header_beats_per_message,0.3942
nosing_cmb,bench_fence_rate_d2_k8_messages_per_batch,2.537
nosing_cmb,bench_fence_rate_d32_k64,100
nosing_cmb,bench_fence_rate_d32_k64_header_beats_per_message,0.4748
nosing_cmb,bench_fence_rate_d32_k64_messages_per_batch,2.106
nosing_cmb,bench_fence_rate_d3_k12,100
nosing_cmb,bench_fence_rate_d3_k12_header_beats_per_message,0.3735
nosing_cmb,bench_fence_rate_d3_k12_messages_per_batch,2.677
nosing_cmb,bench_fence_rate_d4_k16,100
nosing_cmb,bench_fence_rate_d4_k16_header_beats_per_message,0.364
nosing_cmb,bench_fence_rate_d4_k16_messages_per_batch,2.748
nosing_cmb,bench_fence_rate_d4_k32,100
nosing_cmb,bench_fence_rate_d4_k32_header_beats_per_message,0.3131
nosing_cmb,bench_fence_rate_d4_k32_messages_per_batch,3.194
nosing_cmb,bench_fence_rate_d5_k32,100
nosing_cmb,bench_fence_rate_d5_k32_header_beats_per_message,0.32
nosing_cmb,bench_fence_rate_d5_k32_messages_per_batch,3.125
nosing_cmb,bench_fenced_beats_pct,100
nosing_cmb,bench_hot_beats_pct,100
nosing_cmb,bench_latency_ns,9.58
nosing_cmb,bench_light_d1,100
nosing_cmb,bench_light_d1_header_beats_per_message,0.2423
nosing_cmb,bench_light_d1_idle,92.717
nosing_cmb,bench_light_d1_idle_header_beats_per_message,0.2439
nosing_cmb,bench_light_d1_idle_messages_per_batch,4.101
nosing_cmb,bench_light_d1_messages_per_batch,4.135
nosing_cmb,bench_light_d2,100
nosing_cmb,bench_light_d2_header_beats_per_message,0.2415
nosing_cmb,bench_light_d2_idle,94.7
nosing_cmb,bench_light_d2_idle_header_beats_per_message,0.2464
nosing_cmb,bench_light_d2_idle_messages_per_batch,4.059
nosing_cmb,bench_light_d2_messages_per_batch,4.142
nosing_cmb,bench_link_beats_pct,100
nosing_cmb,bench_round_robin_beats_pct,100
nosing_cmb,bench_window48_beats_pct,100
nosing_cmb,bench_workload_header_beats_per_message,0.2569
nosing_cmb,bench_workload_messages_per_batch,3.892
nosing_cmb,cell_area_um2,9506.87
nosing_cmb,core_area_um2,58368.5
nosing_cmb,die_area_um2,60669.6
nosing_cmb,excepted_endpoints,310
nosing_cmb,exceptions,13
nosing_cmb,hold_slack_ns,0.008839
nosing_cmb,max_delays_ns,2.18
nosing_cmb,period_ns,0.798
nosing_cmb,power_mw,139.299
nosing_cmb,setup_slack_ns,0.033636
nosing_cmb,synth_cells,53602
nosing_cmb,timed_endpoints,69803
nosing_cmb,wire_length_um,607883
nosing_cmb_wide,bench_dry_close_beats_pct,100
nosing_cmb_wide,bench_fence_light_d2_k8,74.833
nosing_cmb_wide,bench_fence_light_d2_k8_header_beats_per_message,0.3475
nosing_cmb_wide,bench_fence_light_d2_k8_messages_per_batch,2.878
nosing_cmb_wide,bench_fence_rate_d16_k128,100
nosing_cmb_wide,bench_fence_rate_d16_k128_header_beats_per_message,0.2995
nosing_cmb_wide,bench_fence_rate_d16_k128_messages_per_batch,3.339
nosing_cmb_wide,bench_fence_rate_d1_k8,100
nosing_cmb_wide,bench_fence_rate_d1_k8_header_beats_per_message,0.3277
nosing_cmb_wide,bench_fence_rate_d1_k8_messages_per_batch,3.052
nosing_cmb_wide,bench_fence_rate_d2_k8,100
nosing_cmb_wide,bench_fence_rate_d2_k8_header_beats_per_message,0.3942
nosing_cmb_wide,bench_fence_rate_d2_k8_messages_per_batch,2.537
nosing_cmb_wide,bench_fence_rate_d32_k64,100
nosing_cmb_wide,bench_fence_rate_d32_k64_header_beats_per_message,0.4748
nosing_cmb_wide,bench_fence_rate_d32_k64_messages_per_batch,2.106
nosing_cmb_wide,bench_fence_rate_d3_k12,100
nosing_cmb_wide,bench_fence_rate_d3_k12_header_beats_per_message,0.3735
nosing_cmb_wide,bench_fence_rate_d3_k12_messages_per_batch,2.677
nosing_cmb_wide,bench_fence_rate_d4_k16,100
nosing_cmb_wide,bench_fence_rate_d4_k16_header_beats_per_message,0.364
nosing_cmb_wide,bench_fence_rate_d4_k16_messages_per_batch,2.748
nosing_cmb_wide,bench_fence_rate_d4_k32,100
nosing_cmb_wide,bench_fence_rate_d4_k32_header_beats_per_message,0.3131
nosing_cmb_wide,bench_fence_rate_d4_k32_messages_per_batch,3.194
nosing_cmb_wide,bench_fence_rate_d5_k32,100
nosing_cmb_wide,bench_fence_rate_d5_k32_header_beats_per_message,0.32
nosing_cmb_wide,bench_fence_rate_d5_k32_messages_per_batch,3.125
nosing_cmb_wide,bench_fenced_beats_pct,100
nosing_cmb_wide,bench_hot_beats_pct,100
nosing_cmb_wide,bench_latency_ns,9.58
nosing_cmb_wide,bench_light_d1,100
nosing_cmb_wide,bench_light_d1_header_beats_per_message,0.2423
nosing_cmb_wide,bench_light_d1_idle,92.717
nosing_cmb_wide,bench_light_d1_idle_header_beats_per_message,0.2439
nosing_cmb_wide,bench_light_d1_idle_messages_per_batch,4.101
nosing_cmb_wide,bench_light_d1_messages_per_batch,4.135
nosing_cmb_wide,bench_light_d2,100
nosing_cmb_wide,bench_light_d2_header_beats_per_message,0.2415
nosing_cmb_wide,bench_light_d2_idle,94.7
nosing_cmb_wide,bench_light_d2_idle_header_beats_per_message,0.2464
nosing_cmb_wide,bench_light_d2_idle_messages_per_batch,4.059
nosing_cmb_wide,bench_light_d2_messages_per_batch,4.142
nosing_cmb_wide,bench_link_beats_pct,100
nosing_cmb_wide,bench_round_robin_beats_pct,100
nosing_cmb_wide,bench_window48_beats_pct,100
nosing_cmb_wide,bench_workload_header_beats_per_message,0.2569
nosing_cmb_wide,bench_workload_messages_per_batch,3.892
nosing_cmb_wide,cell_area_um2,9544.58
nosing_cmb_wide,core_area_um2,58368.5
nosing_cmb_wide,die_area_um2,60669.6
nosing_cmb_wide,excepted_endpoints,310
nosing_cmb_wide,exceptions,13
nosing_cmb_wide,hold_slack_ns,0.009563
nosing_cmb_wide,max_delays_ns,2.18
nosing_cmb_wide,period_ns,0.798
nosing_cmb_wide,power_mw,127.946
nosing_cmb_wide,setup_slack_ns,0.048362
nosing_cmb_wide,synth_cells,53631
nosing_cmb_wide,timed_endpoints,69435
nosing_cmb_wide,wire_length_um,585030
