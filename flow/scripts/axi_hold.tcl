# Hold of the AXI paths, one corner and one mode at a time

# The clock tree stage repairs with both corners loaded and leaves the AXI
# clock out of that session (see post_cts.tcl and one_corner.tcl). This step
# repairs what that leaves:
#   1. hold at SS in the flow's mode, in a session of its own (axi_repair.tcl);
#   2. the AXI outputs at FF: the AXI readies are combinational from AXI
#      inputs, so their paths from input to output carry the clock's on-chip
#      variation at both ends and miss hold at FF by a few ps. Each output
#      below the target gets one buffer here, whose Vt the slow corner's setup
#      slack picks: RVT where there is room for about 30 ps at SS, LVT (about
#      20 ps) where there is room for that. The target leaves room for the few
#      ps that routing took from these outputs in run p4 (-1.8 ps placed,
#      -3.7 ps routed). An output without that room keeps its hold, because
#      the buffer would only trade a small hold miss for a larger setup miss
#      (run p6: axi_awready 3.7 ps of hold at FF against -16.3 ps of setup at
#      SS before its buffer);
#   3. hold at FF in the flow's mode, then in shift mode, each in a session of
#      its own (axi_repair.tcl).
set script_dir [file dirname [info script]]
set hold_target 8.0

# Start from the clock tree stage's database
file copy -force $::env(STAGE_INPUT) $::env(STAGE_DESIGN)
set rvt_setup_room 40.0
set lvt_setup_room 25.0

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

# 1. Hold at SS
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
set inserted 0
foreach port [get_ports -filter "direction == output" axi_*] {
    set name [get_full_name $port]
    set hold [get_property $port slack_min]
    if {$hold >= $hold_target} {
        continue
    }
    if {![dict exists $slow_setup $name]} {
        error "axi_hold: no slow-corner setup slack for $name"
    }
    set setup [dict get $slow_setup $name]
    if {$setup >= $rvt_setup_room} {
        set cell BUFx2_ASAP7_75t_R
    } elseif {$setup >= $lvt_setup_room} {
        set cell BUFx2_ASAP7_75t_L
    } else {
        puts "axi_hold: $name hold [format %.1f $hold] ps at FF, setup $setup ps at SS, left without a buffer"
        continue
    }
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
        error "axi_hold: $name is not driven by a buffer"
    }
    regsub -all {[][]} $name _ suffix
    insert_buffer -buffer_cell $cell -load_pins $inputs \
        -buffer_name axi_hold_$suffix -net_name axi_hold_$suffix
    puts "axi_hold: $name hold [format %.1f $hold] ps at FF, setup $setup ps at SS, $cell"
    incr inserted
}
puts "axi_hold: $inserted buffers inserted"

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
