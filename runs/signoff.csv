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
rdoq4,bench_cycles_per_block,68
rdoq4,bench_latency_cycles,108
rdoq4,cell_area_um2,20769.9
rdoq4,core_area_um2,65308.2
rdoq4,die_area_um2,65515.5
rdoq4,excepted_endpoints,2074
rdoq4,exceptions,28
rdoq4,hold_slack_ns,0.003428
rdoq4,max_delays_ns,11
rdoq4,period_ns,1
rdoq4,power_mw,62.2486
rdoq4,setup_slack_ns,0.01807
rdoq4,synth_cells,135860
rdoq4,timed_endpoints,82550
rdoq4,wire_length_um,983432
