name,figure,value
nosing_cmb,bench_dry_close_beats_pct,100
nosing_cmb,bench_fenced_beats_pct,100
nosing_cmb,bench_hot_beats_pct,100
nosing_cmb,bench_latency_ns,9.58
nosing_cmb,bench_link_beats_pct,100
nosing_cmb,bench_round_robin_beats_pct,100
nosing_cmb,bench_window48_beats_pct,100
nosing_cmb,cell_area_um2,9553.4
nosing_cmb,core_area_um2,58368.5
nosing_cmb,die_area_um2,60669.6
nosing_cmb,excepted_endpoints,342
nosing_cmb,exceptions,13
nosing_cmb,hold_slack_ns,0.009244
nosing_cmb,max_delays_ns,2.18
nosing_cmb,period_ns,0.798
nosing_cmb,power_mw,145.05
nosing_cmb,setup_slack_ns,0.040002
nosing_cmb,synth_cells,53253
nosing_cmb,timed_endpoints,69723
nosing_cmb,wire_length_um,619005
nosing_cmb_wide,bench_dry_close_beats_pct,100
nosing_cmb_wide,bench_fenced_beats_pct,100
nosing_cmb_wide,bench_hot_beats_pct,100
nosing_cmb_wide,bench_latency_ns,9.58
nosing_cmb_wide,bench_link_beats_pct,100
nosing_cmb_wide,bench_round_robin_beats_pct,100
nosing_cmb_wide,bench_window48_beats_pct,100
nosing_cmb_wide,cell_area_um2,9470.73
nosing_cmb_wide,core_area_um2,58368.5
nosing_cmb_wide,die_area_um2,60669.6
nosing_cmb_wide,excepted_endpoints,342
nosing_cmb_wide,exceptions,13
nosing_cmb_wide,hold_slack_ns,0.009438
nosing_cmb_wide,max_delays_ns,2.18
nosing_cmb_wide,period_ns,0.798
nosing_cmb_wide,power_mw,132.206
nosing_cmb_wide,setup_slack_ns,0.041622
nosing_cmb_wide,synth_cells,52706
nosing_cmb_wide,timed_endpoints,69355
nosing_cmb_wide,wire_length_um,590945
