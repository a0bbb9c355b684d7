# Stage check on a saved database

read_db $::env(FLOW_DESIGN)
if {[info exists ::env(FLOW_CASE)]} {
    puts "run_check: applying [file tail $::env(FLOW_CASE)]"
    source $::env(FLOW_CASE)
}
source $::env(FLOW_CHECK)
