name,figure,value
bosham_bas,bench_ba_cycles_per_word,1
bosham_bas,bench_ba_latency_contention_cycles,108
bosham_bas,bench_ba_latency_cycles,18
bosham_bas,bench_bank_update_cycles,3
bosham_bas,cell_area_um2,8700.75
bosham_bas,core_area_um2,30929.9
bosham_bas,die_area_um2,32477.5
bosham_bas,eco_changed_share,0.00798484
bosham_bas,excepted_endpoints,336
bosham_bas,exceptions,10
bosham_bas,hold_slack_ns,0.011446
bosham_bas,max_delays_ns,11.2195
bosham_bas,period_ns,1.2195
bosham_bas,power_mw,55.2828
bosham_bas,setup_slack_ns,0.139734
bosham_bas,synth_cells,50811
bosham_bas,timed_endpoints,47846
bosham_bas,wire_length_um,417947
bosham_bas_1ghz,bench_ba_cycles_per_word,1
bosham_bas_1ghz,bench_ba_latency_contention_cycles,108
bosham_bas_1ghz,bench_ba_latency_cycles,18
bosham_bas_1ghz,bench_bank_update_cycles,3
bosham_bas_1ghz,cell_area_um2,8700.28
bosham_bas_1ghz,core_area_um2,30929.9
bosham_bas_1ghz,die_area_um2,32477.5
bosham_bas_1ghz,eco_changed_share,0.00897599
bosham_bas_1ghz,excepted_endpoints,336
bosham_bas_1ghz,exceptions,10
bosham_bas_1ghz,hold_slack_ns,0.009698
bosham_bas_1ghz,max_delays_ns,11
bosham_bas_1ghz,period_ns,1
bosham_bas_1ghz,power_mw,62.9826
bosham_bas_1ghz,setup_slack_ns,0.013575
bosham_bas_1ghz,synth_cells,50811
bosham_bas_1ghz,timed_endpoints,47846
bosham_bas_1ghz,wire_length_um,418034
bosham_bas_d1,bench_ba_cycles_per_word,1
bosham_bas_d1,bench_ba_latency_contention_cycles,108
bosham_bas_d1,bench_ba_latency_cycles,18
bosham_bas_d1,bench_bank_update_cycles,3
bosham_bas_d1,cell_area_um2,8702.07
bosham_bas_d1,core_area_um2,30929.9
bosham_bas_d1,die_area_um2,32477.5
bosham_bas_d1,eco_changed_share,0.00797905
bosham_bas_d1,excepted_endpoints,336
bosham_bas_d1,exceptions,10
bosham_bas_d1,hold_slack_ns,0.01091
bosham_bas_d1,max_delays_ns,11.1765
bosham_bas_d1,period_ns,1.1765
bosham_bas_d1,power_mw,56.6092
bosham_bas_d1,setup_slack_ns,0.096828
bosham_bas_d1,synth_cells,50811
bosham_bas_d1,timed_endpoints,47846
bosham_bas_d1,wire_length_um,417939
bosham_bas_d1_feco,bench_ba_cycles_per_word,1
bosham_bas_d1_feco,bench_ba_latency_contention_cycles,108
bosham_bas_d1_feco,bench_ba_latency_cycles,18
bosham_bas_d1_feco,bench_bank_update_cycles,3
bosham_bas_d1_feco,cell_area_um2,8720.65
bosham_bas_d1_feco,core_area_um2,30929.9
bosham_bas_d1_feco,die_area_um2,32477.5
bosham_bas_d1_feco,eco_changed_share,0.00765878
bosham_bas_d1_feco,excepted_endpoints,336
bosham_bas_d1_feco,exceptions,10
bosham_bas_d1_feco,hold_slack_ns,0.011261
bosham_bas_d1_feco,max_delays_ns,11.1765
bosham_bas_d1_feco,period_ns,1.1765
bosham_bas_d1_feco,power_mw,56.635
bosham_bas_d1_feco,setup_slack_ns,0.095633
bosham_bas_d1_feco,synth_cells,50675
bosham_bas_d1_feco,timed_endpoints,47870
bosham_bas_d1_feco,wire_length_um,425273
bosham_bas_eco,bench_ba_cycles_per_word,1
bosham_bas_eco,bench_ba_latency_contention_cycles,108
bosham_bas_eco,bench_ba_latency_cycles,18
bosham_bas_eco,bench_bank_update_cycles,3
bosham_bas_eco,cell_area_um2,8700.75
bosham_bas_eco,core_area_um2,30929.9
bosham_bas_eco,die_area_um2,32477.5
bosham_bas_eco,eco_changed_share,0.00798484
bosham_bas_eco,excepted_endpoints,336
bosham_bas_eco,exceptions,10
bosham_bas_eco,hold_slack_ns,0.011446
bosham_bas_eco,max_delays_ns,11.1765
bosham_bas_eco,period_ns,1.1765
bosham_bas_eco,power_mw,56.5905
bosham_bas_eco,setup_slack_ns,0.096734
bosham_bas_eco,synth_cells,50811
bosham_bas_eco,timed_endpoints,47846
bosham_bas_eco,wire_length_um,417945
bosham_bas_feco,bench_ba_cycles_per_word,1
bosham_bas_feco,bench_ba_latency_contention_cycles,108
bosham_bas_feco,bench_ba_latency_cycles,18
bosham_bas_feco,bench_bank_update_cycles,3
bosham_bas_feco,cell_area_um2,8719.76
bosham_bas_feco,core_area_um2,30929.9
bosham_bas_feco,die_area_um2,32477.5
bosham_bas_feco,eco_changed_share,0.00766351
bosham_bas_feco,excepted_endpoints,336
bosham_bas_feco,exceptions,10
bosham_bas_feco,hold_slack_ns,0.011534
bosham_bas_feco,max_delays_ns,11.1765
bosham_bas_feco,period_ns,1.1765
bosham_bas_feco,power_mw,56.616
bosham_bas_feco,setup_slack_ns,0.094947
bosham_bas_feco,synth_cells,50675
bosham_bas_feco,timed_endpoints,47870
bosham_bas_feco,wire_length_um,425257
