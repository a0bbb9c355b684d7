# Clock tree completion

# Hang the macros and the AXI clock gate on the tree
source [file join [file dirname [info script]] clock_branches.tcl]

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

# Repair setup, then hold, at both corners
# The stock unbounded repair ran 65 minutes on 956 endpoints without
# converging. Note that -max_iterations does not bound this version: in run p4
# it went on for about 1,350 iterations (55 minutes) and left 59 of 864
# endpoints below zero. Hold is repaired with 10 ps of margin.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 600 -verbose
report_setup_misses "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the repair and the branch cells
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
