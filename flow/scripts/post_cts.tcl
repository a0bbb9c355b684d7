# Clock tree completion

# Hang the macros and the AXI clock gate on the tree
source [file join [file dirname [info script]] clock_branches.tcl]

# Order the scan chains by clock branch before hold is repaired
source [file join [file dirname [info script]] scan_reorder.tcl]

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Show where the setup misses lie, by the unit of their endpoint
proc report_setup_misses {label} {
    set counts [dict create]
    set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20000 \
        -endpoint_path_count 1 -scenes slow]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set unit [lindex [split $name .] 0]
        regsub {\[.*} $unit {} unit
        dict incr counts $unit
    }
    puts "post_cts: $label, [llength $paths] setup endpoints below zero at SS"
    dict for {unit count} $counts {
        puts "post_cts:   $unit $count"
    }
}
report_setup_misses "before repair"

# Leave the AXI clock out of this repair
# With both corners loaded, axi_clk gets false latencies (see one_corner.tcl),
# and the setup repair of run p4 spent most of its hour on AXI outputs that
# it could not mend. The AXI paths are timed one corner at a time instead, by
# axi_hold.tcl at the end of this stage and by make stage-timing. The two
# exceptions live only in this session and are taken out after the repair.
set axi_clock [get_clocks axi_clk]
set_false_path -from $axi_clock
set_false_path -to $axi_clock
report_setup_misses "before repair, AXI clock left out"

# Repair setup, then hold, at both corners
# The setup repair takes the failing endpoints one by one and makes up to
# -max_passes attempts on each, about 10 s apiece at this size; without that
# bound it went on for 1,350 iterations (55 minutes) in run p4, and in run p6
# for over 230 with the worst slack at -17.6 ps from the 140th on. Only the
# worst 15% of the endpoints get two passes each here, and the repair after
# global routing comes back to them with routed parasitics. Hold is repaired
# with 10 ps of margin.
repair_timing -setup -setup_margin 0 -repair_tns 15 -max_passes 2 -verbose
report_setup_misses "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -from $axi_clock
unset_path_exceptions -to $axi_clock

# Legalize the repair and the branch cells
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
