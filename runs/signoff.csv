name,figure,value
rdoq,bench_cycles_per_block,66
rdoq,bench_latency_cycles,108
rdoq,bench_latency_cycles_admission_follow,109
rdoq,bench_latency_cycles_admission_gaps,109
rdoq,bench_latency_cycles_admission_stall,109
rdoq,cell_area_um2,16464.4
rdoq,core_area_um2,53229.2
rdoq,die_area_um2,53416.5
rdoq,excepted_endpoints,2670
rdoq,exceptions,27
rdoq,hold_slack_ns,0.008886
rdoq,max_delays_ns,11
rdoq,period_ns,1
rdoq,power_mw,53.6717
rdoq,setup_slack_ns,0.024929
rdoq,synth_cells,104757
rdoq,timed_endpoints,80210
rdoq,wire_length_um,754604
rdoq4,bench_cycles_per_block,66
rdoq4,bench_latency_cycles,109
rdoq4,bench_latency_cycles_admission_follow,109
rdoq4,bench_latency_cycles_admission_gaps,109
rdoq4,bench_latency_cycles_admission_stall,109
rdoq4,cell_area_um2,21065.3
rdoq4,core_area_um2,65308.2
rdoq4,die_area_um2,65515.5
rdoq4,excepted_endpoints,3192
rdoq4,exceptions,27
rdoq4,hold_slack_ns,0.011078
rdoq4,max_delays_ns,11
rdoq4,period_ns,1
rdoq4,power_mw,62.3233
rdoq4,setup_slack_ns,0.027327
rdoq4,synth_cells,136123
rdoq4,timed_endpoints,102752
rdoq4,wire_length_um,993341
