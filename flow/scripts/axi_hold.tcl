# Hold of the AXI paths, one corner and one mode at a time

# The clock tree stage repairs with both corners loaded and leaves the AXI
# clock out of that session (see post_cts.tcl and one_corner.tcl). This step
# repairs what that leaves:
#   1. setup of the paths from AXI inputs to AXI outputs, and hold, at SS in
#      the flow's mode, in a session of its own (axi_repair.tcl);
#   2. the AXI outputs short of hold at FF (axi_buffer_outputs in
#      axi_common.tcl); the target of 8 ps leaves room for the few ps that
#      routing took from these outputs in run p4 (-1.8 ps placed, -3.7 ps
#      routed);
#   3. hold at FF in the flow's mode, then in shift mode, each in a session of
#      its own (axi_repair.tcl).
set script_dir [file dirname [info script]]

# Start from the clock tree stage's database
file copy -force $::env(STAGE_INPUT) $::env(STAGE_DESIGN)

# Run a script in a one-corner session of its own and show its log
# mode is a constraints mode, or flow for the flow's own
proc one_corner_session {script corner mode} {
    set command [list env -u MODE STAGE_CORNER=$corner]
    if {$mode ne "flow"} {
        lappend command MODE=$mode
    }
    lappend command openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script
    set log [exec {*}$command 2>@1]
    puts $log
    return $log
}

# 1. Setup and hold at SS
one_corner_session $script_dir/axi_repair.tcl slow flow

# Read setup slack at SS in a session of its own
set slow_setup [dict create]
set slow_log [one_corner_session $script_dir/axi_slack.tcl slow flow]
foreach line [split $slow_log "\n"] {
    if {[regexp {^axi_slack: slow (\S+) (\S+) (\S+)$} $line -> port hold setup]} {
        dict set slow_setup $port $setup
    }
}
if {[dict size $slow_setup] == 0} {
    error "axi_hold: the slow corner's session printed no AXI slack"
}

# 2. Time hold at FF
set env(STAGE_CORNER) fast
source $script_dir/one_corner.tcl

# Buffer each output below the hold target
set inserted [axi_buffer_outputs axi_hold axi_hold $slow_setup]

# Legalize and save
if {$inserted > 0} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    foreach name [dict keys $slow_setup] {
        set hold [get_property [get_ports $name] slack_min]
        if {$hold < 20.0} {
            puts "axi_hold: after, $name hold [format %.1f $hold] ps at FF"
        }
    }
    write_db $::env(STAGE_DESIGN)
}

# 3. Hold at FF in the flow's mode, then in shift mode
one_corner_session $script_dir/axi_repair.tcl fast flow
one_corner_session $script_dir/axi_repair.tcl fast shift
