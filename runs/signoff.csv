name,figure,value
gaillac_rtr,bench_pass_through_latency_cycles,9
gaillac_rtr,bench_saturated_tx_load_pct,100
gaillac_rtr,cell_area_um2,20310.4
gaillac_rtr,core_area_um2,55688.2
gaillac_rtr,die_area_um2,57789.3
gaillac_rtr,hold_slack_ns,-0.033711
gaillac_rtr,period_ns,1
gaillac_rtr,power_mw,259.656
gaillac_rtr,setup_slack_ns,-0.08467
gaillac_rtr,synth_cells,125020
gaillac_rtr,wire_length_um,1.17056e+06
