name,figure,value
wge_tile,bench_cycles,20927
wge_tile,bench_mac_utilization_pct,92.2
wge_tile,bench_workload_end_ns,18537
wge_tile,bench_workload_start_ns,155.1
wge_tile,cell_area_um2,2846.54
wge_tile,core_area_um2,4199.04
wge_tile,die_area_um2,4483.64
wge_tile,excepted_endpoints,0
wge_tile,exceptions,1
wge_tile,hold_slack_ns,0.006216
wge_tile,period_ns,0.889
wge_tile,power_mw,9.12949
wge_tile,setup_slack_ns,0.001493
wge_tile,synth_cells,18039
wge_tile,timed_endpoints,17590
wge_tile,wire_length_um,68351.1
wge_top,bench_cycles,20927
wge_top,bench_mac_utilization_pct,92.2
wge_top,bench_workload_end_ns,18537
wge_top,bench_workload_start_ns,155.1
wge_top,cell_area_um2,7140.6
wge_top,core_area_um2,146169
wge_top,die_area_um2,147825
wge_top,excepted_endpoints,564
wge_top,exceptions,14
wge_top,hold_slack_ns,0.002899
wge_top,max_delays_ns,0.889
wge_top,period_ns,0.889
wge_top,power_mw,214.244
wge_top,setup_slack_ns,0.009031
wge_top,synth_cells,32198
wge_top,timed_endpoints,54562
wge_top,wire_length_um,725369
