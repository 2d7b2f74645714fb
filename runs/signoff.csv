name,figure,value
dtof_lane,bench_bin_pair_events_per_kcycle,1019
dtof_lane,bench_calibration_cycles_per_row,588
dtof_lane,bench_cycles,17076
dtof_lane,bench_events_per_kcycle,1782
dtof_lane,bench_one_lane_events_per_kcycle,997
dtof_lane,bench_same_bin_events_per_kcycle,1018
dtof_lane,cell_area_um2,198123
dtof_lane,core_area_um2,385119
dtof_lane,die_area_um2,391375
dtof_lane,excepted_endpoints,0
dtof_lane,exceptions,2
dtof_lane,hold_slack_ns,0.063859
dtof_lane,period_ns,12
dtof_lane,power_mw,4.2314
dtof_lane,setup_slack_ns,0.132022
dtof_lane,synth_cells,24988
dtof_lane,timed_endpoints,14676
dtof_lane,wire_length_um,583288
dtof_top,bench_bin_pair_events_per_kcycle,1019
dtof_top,bench_calibration_cycles_per_row,588
dtof_top,bench_cycles,17076
dtof_top,bench_events_per_kcycle,1782
dtof_top,bench_one_lane_events_per_kcycle,997
dtof_top,bench_same_bin_events_per_kcycle,1018
dtof_top,cell_area_um2,313504
dtof_top,core_area_um2,4.61468e+06
dtof_top,die_area_um2,4.70677e+06
dtof_top,excepted_endpoints,8
dtof_top,exceptions,6
dtof_top,hold_slack_ns,0.030191
dtof_top,max_delays_ns,12
dtof_top,period_ns,12
dtof_top,power_mw,66.3921
dtof_top,setup_slack_ns,0.210211
dtof_top,synth_cells,14481
dtof_top,timed_endpoints,26622
dtof_top,wire_length_um,2.22005e+06
