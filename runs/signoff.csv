name,figure,value
cotopaxi_unbd,bench_hop_cycles,33992
cotopaxi_unbd,bench_report_latency_cycles,45239
cotopaxi_unbd,bench_window_end_ns,352505
cotopaxi_unbd,bench_window_start_ns,4705
cotopaxi_unbd,cell_area_um2,1.09485e+06
cotopaxi_unbd,core_area_um2,4.15791e+06
cotopaxi_unbd,die_area_um2,4.34041e+06
cotopaxi_unbd,excepted_endpoints,15100
cotopaxi_unbd,exceptions,14
cotopaxi_unbd,hold_slack_ns,0.048054
cotopaxi_unbd,max_delays_ns,8.695
cotopaxi_unbd,period_ns,8.695
cotopaxi_unbd,power_mw,17.0553
cotopaxi_unbd,setup_slack_ns,0.165192
cotopaxi_unbd,synth_cells,97244
cotopaxi_unbd,timed_endpoints,50323
cotopaxi_unbd,wire_length_um,3.90141e+06
