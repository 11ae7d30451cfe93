name,figure,value
pfc,bench_lookups_per_kcycle,1978
pfc,bench_mbist_cycles,23718
pfc,bench_peak_end_ns,24290
pfc,bench_peak_start_ns,22926
pfc,cell_area_um2,14972.8
pfc,core_area_um2,60251.9
pfc,die_area_um2,61307.1
pfc,excepted_endpoints,13012
pfc,exceptions,35
pfc,hold_slack_ns,0.002066
pfc,max_delays_ns,0.909
pfc,period_ns,0.909
pfc,power_mw,99.4506
pfc,setup_slack_ns,0.013039
pfc,synth_cells,75075
pfc,timed_endpoints,152203
pfc,wire_length_um,952266
