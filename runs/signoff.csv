name,figure,value
gazelle_jrx,bench_decode_cycles,136.52
gazelle_jrx,bench_latency_cycles,481
gazelle_jrx,cell_area_um2,1025.57
gazelle_jrx,core_area_um2,74546.9
gazelle_jrx,die_area_um2,75768.9
gazelle_jrx,excepted_endpoints,98
gazelle_jrx,exceptions,10
gazelle_jrx,hold_slack_ns,0.001711
gazelle_jrx,max_delays_ns,1.2889
gazelle_jrx,period_ns,0.8889
gazelle_jrx,power_mw,119.057
gazelle_jrx,setup_slack_ns,0.037535
gazelle_jrx,synth_cells,5162
gazelle_jrx,timed_endpoints,7393
gazelle_jrx,wire_length_um,82129.9
jrx_lane,bench_decode_cycles,136.52
jrx_lane,bench_latency_cycles,481
jrx_lane,cell_area_um2,5350.64
jrx_lane,core_area_um2,12653.8
jrx_lane,die_area_um2,13173.7
jrx_lane,excepted_endpoints,480
jrx_lane,exceptions,12
jrx_lane,hold_slack_ns,0.012162
jrx_lane,max_delays_ns,1.3689
jrx_lane,period_ns,0.8889
jrx_lane,power_mw,24.7309
jrx_lane,setup_slack_ns,0.068375
jrx_lane,synth_cells,32862
jrx_lane,timed_endpoints,24886
jrx_lane,wire_length_um,187686
