name,figure,value
tfb_link,bench_cycles,59217
tfb_link,bench_full_rate_end_ns,367724
tfb_link,bench_out_burst_rate_pct,100
tfb_link,bench_words_lost,0
tfb_link,cell_area_um2,425591
tfb_link,core_area_um2,619081
tfb_link,die_area_um2,632587
tfb_link,excepted_endpoints,245
tfb_link,exceptions,16
tfb_link,hold_slack_ns,0.031162
tfb_link,max_delays_ns,12.68
tfb_link,period_ns,8.68
tfb_link,power_mw,17.0164
tfb_link,setup_slack_ns,0.267798
tfb_link,synth_cells,15068
tfb_link,timed_endpoints,17736
tfb_link,wire_length_um,1.00983e+06
tfb_top,bench_cycles,59217
tfb_top,bench_full_rate_end_ns,367724
tfb_top,bench_out_burst_rate_pct,100
tfb_top,bench_words_lost,0
tfb_top,cell_area_um2,1.36047e+06
tfb_top,core_area_um2,7.38714e+06
tfb_top,die_area_um2,7.59877e+06
tfb_top,excepted_endpoints,10023
tfb_top,exceptions,11
tfb_top,hold_slack_ns,0.073243
tfb_top,max_delays_ns,8.68
tfb_top,period_ns,8.68
tfb_top,power_mw,179.424
tfb_top,setup_slack_ns,0.240976
tfb_top,synth_cells,51364
tfb_top,timed_endpoints,45163
tfb_top,wire_length_um,7.53465e+06
