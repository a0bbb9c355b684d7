# Macro clock offset check

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MACRO_CLOCK_STAGE).odb $::env(MACRO_CLOCK_STAGE).sdc
puts "check_macro_clock: $::env(MACRO_CLOCK_STAGE).odb"
if {[info exists ::env(FLOW_CASE)]} {
    puts "check_macro_clock: applying [file tail $::env(FLOW_CASE)]"
    source $::env(FLOW_CASE)
}

# Read the extracted parasitics, or estimate them from placement
set_propagated_clock [all_clocks]
if {[info exists ::env(FLOW_SPEF)]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_report.tcl]
foreach problem $::macro_clock_short {
    puts "check_macro_clock: FAIL $problem"
}
if {[llength $::macro_clock_short]} {
    exit 1
}
puts "check_macro_clock: PASS every macro leads its registers by at least $::env(MACRO_CLOCK_OFFSET) ps at FF"
