name,figure,value
nosing_cmb,bench_dry_close_beats_pct,100
nosing_cmb,bench_fenced_beats_pct,100
nosing_cmb,bench_hot_beats_pct,100
nosing_cmb,bench_latency_ns,9.58
nosing_cmb,bench_link_beats_pct,100
nosing_cmb,bench_round_robin_beats_pct,100
nosing_cmb,bench_window48_beats_pct,100
nosing_cmb,cell_area_um2,9280.75
nosing_cmb,core_area_um2,58368.5
nosing_cmb,die_area_um2,60669.6
nosing_cmb,excepted_endpoints,342
nosing_cmb,exceptions,13
nosing_cmb,hold_slack_ns,0.004116
nosing_cmb,max_delays_ns,2.18
nosing_cmb,period_ns,0.798
nosing_cmb,power_mw,144.441
nosing_cmb,setup_slack_ns,0.03752
nosing_cmb,synth_cells,51378
nosing_cmb,timed_endpoints,69723
nosing_cmb,wire_length_um,556669
