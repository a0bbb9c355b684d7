name,figure,value
gaillac_rtr,bench_pass_through_latency_cycles,9
gaillac_rtr,bench_saturated_tx_load_pct,100
gaillac_rtr,cell_area_um2,20369.2
gaillac_rtr,core_area_um2,59987.2
gaillac_rtr,die_area_um2,62167.2
gaillac_rtr,die_aspect,1.5
gaillac_rtr,excepted_endpoints,0
gaillac_rtr,exceptions,2
gaillac_rtr,hold_slack_ns,0.004745
gaillac_rtr,period_ns,1
gaillac_rtr,power_mw,250.084
gaillac_rtr,setup_slack_ns,0.000464
gaillac_rtr,synth_cells,130565
gaillac_rtr,timed_endpoints,102808
gaillac_rtr,wire_length_um,1.21265e+06
gaillac_rtr_drop,bench_forwarded_share_alone_pct,75
gaillac_rtr_drop,bench_forwarded_share_four_port_pct,86.34
gaillac_rtr_drop,bench_forwarded_share_pct,86.34
gaillac_rtr_drop,bench_forwarded_share_spread2_pct,80.3
gaillac_rtr_drop,bench_forwarded_share_spread4_pct,86.3
gaillac_rtr_drop,bench_pass_through_latency_cycles,9
gaillac_rtr_drop,bench_saturated_tx_load_pct,100
gaillac_rtr_drop,cell_area_um2,20685.1
gaillac_rtr_drop,core_area_um2,59987.2
gaillac_rtr_drop,die_area_um2,62167.2
gaillac_rtr_drop,die_aspect,1.5
gaillac_rtr_drop,excepted_endpoints,0
gaillac_rtr_drop,exceptions,2
gaillac_rtr_drop,hold_slack_ns,0.008626
gaillac_rtr_drop,period_ns,1
gaillac_rtr_drop,power_mw,236.889
gaillac_rtr_drop,setup_slack_ns,0.00421
gaillac_rtr_drop,synth_cells,133216
gaillac_rtr_drop,timed_endpoints,103464
gaillac_rtr_drop,wire_length_um,1.23786e+06
