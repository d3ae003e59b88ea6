name,figure,value
rrp,bench_burst_rate,1.4815
rrp,bench_cycles,5350
rrp,bench_latency_cycles,22.03
rrp,bench_slot_peak,200
rrp,cell_area_um2,17548
rrp,core_area_um2,65293.3
rrp,die_area_um2,66432.5
rrp,excepted_endpoints,10376
rrp,exceptions,39
rrp,hold_slack_ns,0.00228
rrp,max_delays_ns,0.74
rrp,period_ns,0.7407
rrp,power_mw,273.266
rrp,setup_slack_ns,0.017021
rrp,synth_cells,88742
rrp,timed_endpoints,161316
rrp,wire_length_um,929880
rrp_reorder,bench_burst_rate,1.4815
rrp_reorder,bench_cycles,5350
rrp_reorder,bench_latency_cycles,22.03
rrp_reorder,bench_slot_peak,200
rrp_reorder,cell_area_um2,4455.53
rrp_reorder,core_area_um2,15872.4
rrp_reorder,die_area_um2,16122.4
rrp_reorder,excepted_endpoints,4219
rrp_reorder,exceptions,9
rrp_reorder,hold_slack_ns,0.009772
rrp_reorder,period_ns,0.7407
rrp_reorder,power_mw,56.3875
rrp_reorder,setup_slack_ns,0.006564
rrp_reorder,synth_cells,26755
rrp_reorder,timed_endpoints,26955
rrp_reorder,wire_length_um,503402
