name,figure,value
nosing_cmb,bench_dry_close_beats_pct,100
nosing_cmb,bench_fenced_beats_pct,100
nosing_cmb,bench_hot_beats_pct,100
nosing_cmb,bench_latency_ns,10.242
nosing_cmb,bench_link_beats_pct,100
nosing_cmb,bench_round_robin_beats_pct,100
nosing_cmb,bench_window48_beats_pct,100
nosing_cmb,cell_area_um2,11165.4
nosing_cmb,core_area_um2,58368.5
nosing_cmb,die_area_um2,60669.6
nosing_cmb,excepted_endpoints,342
nosing_cmb,exceptions,11
nosing_cmb,hold_slack_ns,0.011901
nosing_cmb,max_delays_ns,1.39
nosing_cmb,period_ns,0.8928
nosing_cmb,power_mw,255.085
nosing_cmb,setup_slack_ns,0.02217
nosing_cmb,synth_cells,60968
nosing_cmb,timed_endpoints,65993
nosing_cmb,wire_length_um,591964
