name,figure,value
mauke_dct,bench_cycles_per_mb,512
mauke_dct,cell_area_um2,734407
mauke_dct,core_area_um2,2.9689e+06
mauke_dct,die_area_um2,2.98669e+06
mauke_dct,excepted_endpoints,12338
mauke_dct,exceptions,30
mauke_dct,hold_slack_ns,0.085022
mauke_dct,macroblocks_per_s,277344
mauke_dct,max_delays_ns,57.042
mauke_dct,multicycles,13
mauke_dct,period_ns,7.042
mauke_dct,power_mw,51.5984
mauke_dct,setup_slack_ns,0.82588
mauke_dct,synth_cells,36292
mauke_dct,timed_endpoints,57912
mauke_dct,wire_length_um,2.4413e+06
mauke_dct_compact,bench_cycles_per_mb,512
mauke_dct_compact,cell_area_um2,737281
mauke_dct_compact,core_area_um2,2.51238e+06
mauke_dct_compact,die_area_um2,2.52875e+06
mauke_dct_compact,excepted_endpoints,12338
mauke_dct_compact,exceptions,30
mauke_dct_compact,hold_slack_ns,0.104506
mauke_dct_compact,macroblocks_per_s,277344
mauke_dct_compact,max_delays_ns,57.042
mauke_dct_compact,multicycles,13
mauke_dct_compact,period_ns,7.042
mauke_dct_compact,power_mw,51.8676
mauke_dct_compact,setup_slack_ns,0.391354
mauke_dct_compact,synth_cells,36292
mauke_dct_compact,timed_endpoints,57912
mauke_dct_compact,wire_length_um,2.70897e+06
