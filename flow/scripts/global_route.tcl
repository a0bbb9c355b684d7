# Global route layers and the repair after global routing

# Route signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve capacity by layer
# M2 and M3 carry the cell pins and most of the demand, while M5 to M7 stay
# nearly empty, so more of M2 and M3 is kept back for detailed routing.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Repair after global routing
# Run p4 skipped the stock repair here, and its routed layout then missed
# setup by 84.7 ps at SS where one inverter drove a long routed net in 229 ps,
# broke the slew limit on 26 long nets, and lost hold on the link credit
# inputs by a few ps. The stock repair runs again, with global-route
# parasitics, under three bounds:
# - the AXI clock is left out of its two-corner session, as after the clock
#   tree (see post_cts.tcl); global_route_post.tcl takes the two exceptions out
#   again before the stage writes its constraints;
# - slew and capacitance are repaired with 10% of margin, since the routed
#   nets of run p4 came out up to 6% slower than their estimate;
# - setup is repaired to zero margin over the worst 10% of the failing
#   endpoints with two passes each, and without the last phase, which goes
#   over every failing endpoint again: on run p6 it had taken 190 iterations
#   at about 10 s each over 520 endpoints without moving the worst slack from
#   -94.4 ps, when it was stopped. Hold is then repaired with the flow's
#   10 ps. The stock helper passes no such bounds, so it is replaced for this
#   session.
set ::env(SKIP_INCREMENTAL_REPAIR) 0
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
set axi_clock [get_clocks axi_clk]
set_false_path -from $axi_clock
set_false_path -to $axi_clock
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 2 -skip_last_gasp -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
