name,figure,value
rdoq,bench_cycles_per_block,68
rdoq,bench_latency_cycles,108
rdoq,cell_area_um2,16300.2
rdoq,core_area_um2,53229.2
rdoq,die_area_um2,53416.5
rdoq,excepted_endpoints,1812
rdoq,exceptions,28
rdoq,hold_slack_ns,0.008503
rdoq,max_delays_ns,11
rdoq,period_ns,1
rdoq,power_mw,53.3431
rdoq,setup_slack_ns,0.017556
rdoq,synth_cells,104179
rdoq,timed_endpoints,64485
rdoq,wire_length_um,732217
