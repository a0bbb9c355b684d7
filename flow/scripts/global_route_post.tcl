# After global routing

# Take out the two exceptions that global_route.tcl set for the repair, so
# that the stage's constraints time the AXI clock again
set axi_clock [get_clocks axi_clk]
unset_path_exceptions -from $axi_clock
unset_path_exceptions -to $axi_clock
