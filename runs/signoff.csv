name,figure,value
tsd_group,bench_drain_words_per_kcycle,1000
tsd_group,bench_restart_worst_pct,68
tsd_group,cell_area_um2,1.15003e+06
tsd_group,core_area_um2,1.56949e+06
tsd_group,die_area_um2,1.59586e+06
tsd_group,excepted_endpoints,832
tsd_group,exceptions,21
tsd_group,hold_slack_ns,0.028884
tsd_group,max_delays_ns,5.555
tsd_group,period_ns,7.518
tsd_group,power_mw,145.097
tsd_group,setup_slack_ns,0.364118
tsd_group,synth_cells,63656
tsd_group,timed_endpoints,51034
tsd_group,wire_length_um,2.71832e+06
tsd_top,bench_drain_words_per_kcycle,1000
tsd_top,bench_restart_worst_pct,68
tsd_top,cell_area_um2,904268
tsd_top,core_area_um2,1.35417e+07
tsd_top,die_area_um2,1.37539e+07
tsd_top,excepted_endpoints,202
tsd_top,exceptions,14
tsd_top,hold_slack_ns,0.030126
tsd_top,max_delays_ns,5.555
tsd_top,period_ns,7.518
tsd_top,power_mw,645.572
tsd_top,setup_slack_ns,0.196616
tsd_top,synth_cells,33994
tsd_top,timed_endpoints,39613
tsd_top,wire_length_um,5.67047e+06
