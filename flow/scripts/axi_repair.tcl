# AXI repair at one corner and one mode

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

set mode [axi_mode]
axi_free_scan_en $mode

# Size the AXI paths from input to output at SS
if {$corner eq "slow" && $mode eq "flow"} {
    axi_size_io_paths axi_repair $::env(SETUP_SLACK_MARGIN)
    estimate_parasitics -placement
}

# Keep hold buffers off the AXI paths from input to output
set held_nets [axi_hold_io_nets axi_repair]

set margin $::env(HOLD_SLACK_MARGIN)
puts "axi_repair: $mode mode, corner $corner, hold margin $margin ps"
puts "axi_repair: before, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

repair_timing -hold -hold_margin $margin -verbose

unset_dont_touch $held_nets

# Buffer what is left at the AXI registers' own pins
# Where a register's data pin hangs on a held net, the repair cannot reach
# it. Those endpoints get buffers right at the pin, a round at a time, which
# delays only the register's branch.
for {set round 1} {$round <= 8} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin - 0.05}] \
            -group_path_count 1000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port] || [get_name [$path_end target_clk]] ne "axi_clk"} {
            continue
        }
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        break
    }
    set count 0
    foreach pin $pins {
        set name axi_${mode}_${corner}_hold_${round}_[incr count]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name $name -net_name $name
    }
    estimate_parasitics -placement
    puts "axi_repair: round $round, [llength $pins] AXI register pins buffered,\
        worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "axi_repair: after, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
write_db $::env(STAGE_DESIGN)
