name,figure,value
dbs_lane,bench_updates_per_cycle,3.862
dbs_lane,cell_area_um2,430443
dbs_lane,core_area_um2,991234
dbs_lane,die_area_um2,1.04031e+06
dbs_lane,excepted_endpoints,3596
dbs_lane,exceptions,6
dbs_lane,hold_slack_ns,0.032788
dbs_lane,max_delays_ns,58.333
dbs_lane,period_ns,8.333
dbs_lane,power_mw,24.3279
dbs_lane,setup_slack_ns,0.224467
dbs_lane,synth_cells,22192
dbs_lane,timed_endpoints,16807
dbs_lane,wire_length_um,1.12855e+06
dbs_lane_eco,bench_updates_per_cycle,3.826
dbs_lane_eco,cell_area_um2,433741
dbs_lane_eco,core_area_um2,991234
dbs_lane_eco,die_area_um2,1.04031e+06
dbs_lane_eco,excepted_endpoints,3628
dbs_lane_eco,exceptions,6
dbs_lane_eco,hold_slack_ns,0.028835
dbs_lane_eco,max_delays_ns,58.333
dbs_lane_eco,period_ns,8.333
dbs_lane_eco,power_mw,24.3751
dbs_lane_eco,setup_slack_ns,0.224597
dbs_lane_eco,synth_cells,22357
dbs_lane_eco,timed_endpoints,16905
dbs_lane_eco,wire_length_um,1.1846e+06
dbs_top,bench_updates_per_cycle,3.862
dbs_top,cell_area_um2,803482
dbs_top,core_area_um2,1.16331e+07
dbs_top,die_area_um2,1.17859e+07
dbs_top,excepted_endpoints,5598
dbs_top,exceptions,12
dbs_top,hold_slack_ns,0.068877
dbs_top,max_delays_ns,58.333
dbs_top,period_ns,8.333
dbs_top,power_mw,141.505
dbs_top,setup_slack_ns,0.111553
dbs_top,synth_cells,24565
dbs_top,timed_endpoints,34993
dbs_top,wire_length_um,3.8516e+06
dbs_top_eco,bench_updates_per_cycle,3.826
dbs_top_eco,cell_area_um2,803482
dbs_top_eco,core_area_um2,1.16331e+07
dbs_top_eco,die_area_um2,1.17859e+07
dbs_top_eco,excepted_endpoints,5598
dbs_top_eco,exceptions,12
dbs_top_eco,hold_slack_ns,0.080868
dbs_top_eco,max_delays_ns,58.333
dbs_top_eco,period_ns,8.333
dbs_top_eco,power_mw,141.695
dbs_top_eco,setup_slack_ns,0.111553
dbs_top_eco,synth_cells,24565
dbs_top_eco,timed_endpoints,34993
dbs_top_eco,wire_length_um,3.8516e+06
