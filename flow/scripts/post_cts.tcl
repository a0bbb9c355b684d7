# Clock tree completion

# Hang the macros and the AXI clock gate on the tree
source [file join [file dirname [info script]] clock_branches.tcl]

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair and the branch cells
detailed_placement
check_placement -verbose

# Report the tree
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]
