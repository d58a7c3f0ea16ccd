name,figure,value
gazelle_jrx,bench_decode_cycles,136.52
gazelle_jrx,bench_latency_cycles,482
gazelle_jrx,cell_area_um2,1050.53
gazelle_jrx,core_area_um2,69991
gazelle_jrx,die_area_um2,71174.2
gazelle_jrx,excepted_endpoints,98
gazelle_jrx,exceptions,10
gazelle_jrx,hold_slack_ns,0.006273
gazelle_jrx,max_delays_ns,1.2889
gazelle_jrx,period_ns,0.8889
gazelle_jrx,power_mw,118.327
gazelle_jrx,setup_slack_ns,0.091229
gazelle_jrx,synth_cells,5164
gazelle_jrx,timed_endpoints,7409
gazelle_jrx,wire_length_um,81507.4
jrx_lane,bench_decode_cycles,136.52
jrx_lane,bench_latency_cycles,482
jrx_lane,cell_area_um2,5048.43
jrx_lane,core_area_um2,11734.8
jrx_lane,die_area_um2,12235.7
jrx_lane,excepted_endpoints,480
jrx_lane,exceptions,12
jrx_lane,hold_slack_ns,0.005543
jrx_lane,logic_power_mw,12.0655
jrx_lane,max_delays_ns,1.3689
jrx_lane,period_ns,0.8889
jrx_lane,power_mw,24.2426
jrx_lane,setup_slack_ns,0.044603
jrx_lane,synth_cells,27960
jrx_lane,timed_endpoints,25506
jrx_lane,wire_length_um,171172
