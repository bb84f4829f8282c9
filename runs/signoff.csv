name,figure,value
tsd_group,bench_drain_words_per_kcycle,1000
tsd_group,bench_restart_worst_pct,67
tsd_group,cell_area_um2,973654
tsd_group,core_area_um2,1.45038e+06
tsd_group,die_area_um2,1.47592e+06
tsd_group,excepted_endpoints,842
tsd_group,exceptions,21
tsd_group,hold_slack_ns,0.032627
tsd_group,max_delays_ns,5.555
tsd_group,period_ns,7.518
tsd_group,power_mw,122.098
tsd_group,setup_slack_ns,0.027511
tsd_group,synth_cells,54793
tsd_group,timed_endpoints,43031
tsd_group,wire_length_um,2.39919e+06
