name,figure,value
gaillac_rtr,bench_pass_through_latency_cycles,9
gaillac_rtr,bench_saturated_tx_load_pct,100
gaillac_rtr,cell_area_um2,20925.3
gaillac_rtr,core_area_um2,55688.2
gaillac_rtr,die_area_um2,57789.3
gaillac_rtr,excepted_endpoints,0
gaillac_rtr,exceptions,2
gaillac_rtr,hold_slack_ns,-0.002079
gaillac_rtr,period_ns,1
gaillac_rtr,power_mw,261.373
gaillac_rtr,setup_slack_ns,-0.052323
gaillac_rtr,synth_cells,129683
gaillac_rtr,timed_endpoints,101928
gaillac_rtr,wire_length_um,1.20589e+06
