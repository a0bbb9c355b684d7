# Hold repair at one corner and one mode

# The clock tree stage repairs with both corners loaded and leaves the AXI
# clock out of that session, because there axi_clk gets false latencies (see
# one_corner.tcl). The paths into and out of the AXI registers are repaired
# here instead, one corner and one mode at a time, as sign-off times them:
# STAGE_CORNER picks the corner and MODE the constraints' mode (unset for the
# flow's own mode). Endpoints that the two-corner repair already took to its
# margin are left alone, because this session asks for the same margin.
# Shift mode is repaired too: there the AXI inputs are timed against the mean
# arrival of clk and captured by registers behind the AXI clock gate, a check
# that the flow's mode, which times them against axi_clk, never makes.
source [file join [file dirname [info script]] one_corner.tcl]
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
# In shift mode the constraints hold scan_en at 1, and the timer then passes
# no edge through the AXI clock gate, whose test enable it drives: axi_clk
# starts at the gate with no latency, and the AXI outputs showed false hold
# misses of -179 ps on run p4's tree. With scan_en free, the gate passes clk
# and the AXI registers get their real latency; the functional paths that
# this adds are the flow mode's, already repaired to the same margin.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set margin $::env(HOLD_SLACK_MARGIN)
puts "axi_repair: $mode mode, corner $corner, hold margin $margin ps"
puts "axi_repair: before, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

repair_timing -hold -hold_margin $margin -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "axi_repair: after, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
write_db $::env(STAGE_DESIGN)
