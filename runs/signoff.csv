name,figure,value
pfc,bench_lookups_per_kcycle,1978
pfc,bench_mbist_cycles,23719
pfc,bench_peak_end_ns,7012
pfc,bench_peak_start_ns,4739
pfc,cell_area_um2,15545.1
pfc,core_area_um2,59179.7
pfc,die_area_um2,61427.6
pfc,excepted_endpoints,12842
pfc,exceptions,35
pfc,hold_slack_ns,-0.002566
pfc,max_delays_ns,0.909
pfc,period_ns,0.909
pfc,power_mw,93.1244
pfc,setup_slack_ns,-0.028579
pfc,synth_cells,75212
pfc,timed_endpoints,151595
pfc,wire_length_um,971836
