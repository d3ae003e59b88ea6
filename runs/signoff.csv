name,figure,value
rrp_reorder,bench_burst_rate,1.4815
rrp_reorder,bench_cycles,4912
rrp_reorder,bench_latency_cycles,22.03
rrp_reorder,bench_slot_peak,200
rrp_reorder,cell_area_um2,4193.98
rrp_reorder,core_area_um2,15872.4
rrp_reorder,die_area_um2,16122.4
rrp_reorder,excepted_endpoints,4069
rrp_reorder,exceptions,9
rrp_reorder,hold_slack_ns,0.009682
rrp_reorder,period_ns,0.7407
rrp_reorder,power_mw,56.2022
rrp_reorder,setup_slack_ns,0.016781
rrp_reorder,synth_cells,25032
rrp_reorder,timed_endpoints,26055
rrp_reorder,wire_length_um,429922
