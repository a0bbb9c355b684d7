# ECO repair at one corner and one mode

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] axi_common.tcl]

# Load one corner
# The two-corner session (eco.tcl) leaves the AXI clock out, because with
# both corners loaded its latency mixes them (see one_corner.tcl). Here
# ECO_CORNER names the corner and MODE the mode (unset for the flow's own),
# as sign-off times them.
set corner $::env(ECO_CORNER)
axi_read_corner $corner eco_axi
read_db $::env(ECO_DESIGN)
file delete -force $::env(ECO_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set mode [axi_mode]
axi_free_scan_en $mode

# Estimate unrouted nets, then read the SPEF of the routed ones
# ECO_SPEF is the base flow's SPEF without the nets that the ECO unrouted,
# whose old parasitics no longer match their pins.
eco_count_unwired "in the database"
global_route -start_incremental
eco_estimate eco_axi
read_spef $::env(ECO_SPEF)

set axi_clock [get_clocks axi_clk]
proc eco_axi_report {label} {
    set line "eco_axi: $label, $::mode mode, $::corner"
    foreach {check delay} {setup max hold min} {
        append line [format ", worst %s %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
    }
    puts $line
    foreach {direction option} {from -from to -to} {
        foreach {check delay} {setup max hold min} {
            set below [find_timing_paths $option $::axi_clock -path_delay $delay -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0]
            set worst [lindex [find_timing_paths $option $::axi_clock -path_delay $delay \
                -group_path_count 1 -sort_by_slack] 0]
            puts [format "eco_axi: %s, AXI paths %s axi_clk, worst %s %.1f ps (%d endpoints below zero), %s to %s" \
                $label $direction $check [get_property $worst slack] [llength $below] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
    report_check_types -max_slew -max_capacitance
}
eco_axi_report before

set before [eco_snapshot]

# Repair hold, the AXI paths from input to output held
set held_nets [axi_hold_io_nets eco_axi]
eco_repair eco_axi repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $held_nets

# Size the AXI paths from input to output at SS
# This comes after the hold repair, which stops with EST-0104 on a session
# whose SPEF nets have changed pins.
if {$corner eq "slow" && $mode eq "flow"} {
    axi_size_io_paths eco_axi $::env(SETUP_SLACK_MARGIN)
}

# Record the AXI outputs' setup at SS for the FF session
set setup_file $::env(ECO_DESIGN).axi_setup
if {$corner eq "slow"} {
    set channel [open $setup_file w]
    foreach port [get_ports -filter "direction == output" axi_*] {
        puts $channel "[get_full_name $port] [get_property $port slack_max]"
    }
    close $channel
}

# Buffer the AXI outputs short of hold at FF
if {$corner eq "fast" && $mode eq "flow"} {
    if {![file exists $setup_file]} {
        error "eco_axi: $setup_file is missing, the SS session must come first"
    }
    set channel [open $setup_file]
    set slow_setup [dict create {*}[read $channel]]
    close $channel
    axi_buffer_outputs eco_axi eco_axi_hold $slow_setup
}

eco_legalize $before
eco_axi_report after

# Unroute the changed nets, route them globally and save
eco_save eco_axi $before
