name,figure,value
krakow_thp,bench_pass_cycles,24575
krakow_thp,bench_taps,24
krakow_thp,cell_area_um2,10292.7
krakow_thp,core_area_um2,28515.6
krakow_thp,die_area_um2,30024.9
krakow_thp,excepted_endpoints,364
krakow_thp,exceptions,7
krakow_thp,hold_slack_ns,0.009031
krakow_thp,max_delays_ns,0.889
krakow_thp,pass_cycles_per_tap,1023.96
krakow_thp,period_ns,0.889
krakow_thp,power_mw,43.806
krakow_thp,setup_slack_ns,0.14787
krakow_thp,synth_cells,50410
krakow_thp,timed_endpoints,80264
krakow_thp,wire_length_um,388004
krakow_thp_1g4,bench_pass_cycles,24571
krakow_thp_1g4,bench_taps,24
krakow_thp_1g4,cell_area_um2,10490.6
krakow_thp_1g4,core_area_um2,28515.6
krakow_thp_1g4,die_area_um2,30024.9
krakow_thp_1g4,excepted_endpoints,364
krakow_thp_1g4,exceptions,7
krakow_thp_1g4,hold_slack_ns,0.005734
krakow_thp_1g4,max_delays_ns,0.714
krakow_thp_1g4,pass_cycles_per_tap,1023.79
krakow_thp_1g4,period_ns,0.714
krakow_thp_1g4,power_mw,49.6521
krakow_thp_1g4,setup_slack_ns,0.117026
krakow_thp_1g4,synth_cells,51463
krakow_thp_1g4,timed_endpoints,80264
krakow_thp_1g4,wire_length_um,386972
krakow_thp_1g4_lock_result,bench_pass_cycles,24571
krakow_thp_1g4_lock_result,bench_taps,24
krakow_thp_1g4_lock_result,cell_area_um2,10437.8
krakow_thp_1g4_lock_result,core_area_um2,28515.6
krakow_thp_1g4_lock_result,die_area_um2,30024.9
krakow_thp_1g4_lock_result,excepted_endpoints,364
krakow_thp_1g4_lock_result,exceptions,7
krakow_thp_1g4_lock_result,hold_slack_ns,0.007278
krakow_thp_1g4_lock_result,max_delays_ns,0.714
krakow_thp_1g4_lock_result,pass_cycles_per_tap,1023.79
krakow_thp_1g4_lock_result,period_ns,0.714
krakow_thp_1g4_lock_result,power_mw,48.8926
krakow_thp_1g4_lock_result,setup_slack_ns,0.114678
krakow_thp_1g4_lock_result,synth_cells,51118
krakow_thp_1g4_lock_result,timed_endpoints,80259
krakow_thp_1g4_lock_result,wire_length_um,385026
krakow_thp_1g4_rehearsal_1g4,bench_pass_cycles,24571
krakow_thp_1g4_rehearsal_1g4,bench_taps,24
krakow_thp_1g4_rehearsal_1g4,cell_area_um2,10437.8
krakow_thp_1g4_rehearsal_1g4,core_area_um2,28515.6
krakow_thp_1g4_rehearsal_1g4,die_area_um2,30024.9
krakow_thp_1g4_rehearsal_1g4,excepted_endpoints,364
krakow_thp_1g4_rehearsal_1g4,exceptions,7
krakow_thp_1g4_rehearsal_1g4,hold_slack_ns,0.007313
krakow_thp_1g4_rehearsal_1g4,max_delays_ns,0.714
krakow_thp_1g4_rehearsal_1g4,pass_cycles_per_tap,1023.79
krakow_thp_1g4_rehearsal_1g4,period_ns,0.714
krakow_thp_1g4_rehearsal_1g4,power_mw,48.894
krakow_thp_1g4_rehearsal_1g4,setup_slack_ns,0.115244
krakow_thp_1g4_rehearsal_1g4,synth_cells,51150
krakow_thp_1g4_rehearsal_1g4,timed_endpoints,80259
krakow_thp_1g4_rehearsal_1g4,wire_length_um,384975
krakow_thp_compact,bench_pass_cycles,24575
krakow_thp_compact,bench_taps,24
krakow_thp_compact,cell_area_um2,10271.4
krakow_thp_compact,core_area_um2,24017.8
krakow_thp_compact,die_area_um2,25404.6
krakow_thp_compact,excepted_endpoints,364
krakow_thp_compact,exceptions,7
krakow_thp_compact,hold_slack_ns,0.007801
krakow_thp_compact,max_delays_ns,0.889
krakow_thp_compact,pass_cycles_per_tap,1023.96
krakow_thp_compact,period_ns,0.889
krakow_thp_compact,power_mw,43.9442
krakow_thp_compact,setup_slack_ns,0.145949
krakow_thp_compact,synth_cells,50410
krakow_thp_compact,timed_endpoints,80264
krakow_thp_compact,wire_length_um,368784
krakow_thp_lock_result,bench_pass_cycles,24575
krakow_thp_lock_result,bench_taps,24
krakow_thp_lock_result,cell_area_um2,10289.5
krakow_thp_lock_result,core_area_um2,28515.6
krakow_thp_lock_result,die_area_um2,30024.9
krakow_thp_lock_result,excepted_endpoints,364
krakow_thp_lock_result,exceptions,7
krakow_thp_lock_result,hold_slack_ns,0.009831
krakow_thp_lock_result,max_delays_ns,0.889
krakow_thp_lock_result,pass_cycles_per_tap,1023.96
krakow_thp_lock_result,period_ns,0.889
krakow_thp_lock_result,power_mw,43.7243
krakow_thp_lock_result,setup_slack_ns,0.158809
krakow_thp_lock_result,synth_cells,50345
krakow_thp_lock_result,timed_endpoints,80259
krakow_thp_lock_result,wire_length_um,376418
krakow_thp_rehearsal,bench_pass_cycles,24575
krakow_thp_rehearsal,bench_taps,24
krakow_thp_rehearsal,cell_area_um2,10289.5
krakow_thp_rehearsal,core_area_um2,28515.6
krakow_thp_rehearsal,die_area_um2,30024.9
krakow_thp_rehearsal,excepted_endpoints,364
krakow_thp_rehearsal,exceptions,7
krakow_thp_rehearsal,hold_slack_ns,0.009831
krakow_thp_rehearsal,max_delays_ns,0.889
krakow_thp_rehearsal,pass_cycles_per_tap,1023.96
krakow_thp_rehearsal,period_ns,0.889
krakow_thp_rehearsal,power_mw,43.7244
krakow_thp_rehearsal,setup_slack_ns,0.158704
krakow_thp_rehearsal,synth_cells,50284
krakow_thp_rehearsal,timed_endpoints,80259
krakow_thp_rehearsal,wire_length_um,376394
krakow_thp_scan_flop,bench_pass_cycles,24575
krakow_thp_scan_flop,bench_taps,24
krakow_thp_scan_flop,cell_area_um2,10289.5
krakow_thp_scan_flop,core_area_um2,28515.6
krakow_thp_scan_flop,die_area_um2,30024.9
krakow_thp_scan_flop,excepted_endpoints,364
krakow_thp_scan_flop,exceptions,7
krakow_thp_scan_flop,hold_slack_ns,0.009831
krakow_thp_scan_flop,max_delays_ns,0.889
krakow_thp_scan_flop,pass_cycles_per_tap,1023.96
krakow_thp_scan_flop,period_ns,0.889
krakow_thp_scan_flop,power_mw,43.724
krakow_thp_scan_flop,setup_slack_ns,0.158803
krakow_thp_scan_flop,synth_cells,50284
krakow_thp_scan_flop,timed_endpoints,80262
krakow_thp_scan_flop,wire_length_um,376351
