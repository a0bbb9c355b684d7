# Constraint check

# Every mode of the SDC is read on the given database. The check fails on a
# query that matches nothing and on anything that check_setup reports.
source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FLOW_DESIGN)

# Record queries that match nothing
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}

# Read the constraints of one mode
set mode $::env(MODE)
puts "check_constraints: mode $mode, [file tail $::env(FLOW_DESIGN)]"
if {[info exists ::env(CHECK_SDC)]} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc $::env(FLOW_SDC)
}

set failed 0
foreach query $::empty_queries {
    puts "check_constraints: FAIL $mode: $query matches nothing"
    set failed 1
}
if {![check_setup -verbose]} {
    puts "check_constraints: FAIL $mode: check_setup reports the items above"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "check_constraints: PASS $mode: every query matches, check_setup is clean"
