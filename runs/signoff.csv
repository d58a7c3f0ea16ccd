name,figure,value
gazelle_jrx,bench_decode_cycles,136.52
gazelle_jrx,bench_latency_cycles,482
gazelle_jrx,cell_area_um2,1056.93
gazelle_jrx,core_area_um2,69991
gazelle_jrx,die_area_um2,71174.2
gazelle_jrx,excepted_endpoints,98
gazelle_jrx,exceptions,10
gazelle_jrx,hold_slack_ns,0.002157
gazelle_jrx,max_delays_ns,1.2889
gazelle_jrx,period_ns,0.8889
gazelle_jrx,power_mw,118.69
gazelle_jrx,setup_slack_ns,0.091493
gazelle_jrx,synth_cells,5154
gazelle_jrx,timed_endpoints,7411
gazelle_jrx,wire_length_um,82124.6
jrx_lane,bench_decode_cycles,136.52
jrx_lane,bench_latency_cycles,482
jrx_lane,cell_area_um2,5043.91
jrx_lane,core_area_um2,11734.8
jrx_lane,die_area_um2,12235.7
jrx_lane,excepted_endpoints,482
jrx_lane,exceptions,12
jrx_lane,hold_slack_ns,0.001382
jrx_lane,logic_power_mw,12.135
jrx_lane,max_delays_ns,1.3689
jrx_lane,period_ns,0.8889
jrx_lane,power_mw,24.3122
jrx_lane,setup_slack_ns,0.043675
jrx_lane,synth_cells,27785
jrx_lane,timed_endpoints,25508
jrx_lane,wire_length_um,170729
