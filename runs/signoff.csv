name,figure,value
cotopaxi_unbd,bench_hop_cycles,33993
cotopaxi_unbd,bench_report_latency_cycles,45241
cotopaxi_unbd,bench_window_end_ns,352505
cotopaxi_unbd,bench_window_start_ns,4705
cotopaxi_unbd,cell_area_um2,1.02337e+06
cotopaxi_unbd,core_area_um2,4.02655e+06
cotopaxi_unbd,die_area_um2,4.20618e+06
cotopaxi_unbd,excepted_endpoints,14108
cotopaxi_unbd,exceptions,14
cotopaxi_unbd,hold_slack_ns,0.093455
cotopaxi_unbd,max_delays_ns,8.695
cotopaxi_unbd,period_ns,8.695
cotopaxi_unbd,power_mw,16.5029
cotopaxi_unbd,setup_slack_ns,0.190429
cotopaxi_unbd,synth_cells,91734
cotopaxi_unbd,timed_endpoints,47259
cotopaxi_unbd,wire_length_um,3.36402e+06
