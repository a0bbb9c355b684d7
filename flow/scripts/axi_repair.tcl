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
# Keep hold buffers off the AXI paths from input to output
# The AXI readies are combinational from AXI inputs, and those paths have
# about 120 ps at SS between the port budgets, the derates on the two
# reference pins and the uncertainty. On run p6's tree, two hold buffers that
# the shift-mode repair put on axi_wvalid for the AXI registers took
# axi_awready from -16 to -48 ps of setup at SS. Those nets are held here,
# so that the repair buffers the registers' own branches instead.
set inputs [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set held [dict create]
foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set held [get_full_name $net] $net
        }
    }
}
if {[dict size $held] == 0} {
    error "axi_repair: found no path from an AXI input to an AXI output"
}
set held_nets [dict values $held]
set_dont_touch $held_nets
puts "axi_repair: holding [dict size $held] nets on paths from AXI inputs to AXI outputs"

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
