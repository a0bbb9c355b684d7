# Hand-off constraints

source [file join [file dirname [info script]] views_corner.tcl]

# Constrain the block as after the tree
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the mode's constraints
puts "views: writing [file tail $::env(VIEWS_FILE)]"
write_sdc -no_timestamp $::env(VIEWS_FILE)
