# ECO hold repair at one corner and one mode

source [file join [file dirname [info script]] eco_common.tcl]

# Load one corner
# The two-corner session (eco.tcl) leaves the AXI clock out, because with
# both corners loaded its latency mixes them (see one_corner.tcl). Here
# ECO_CORNER names the corner and MODE the mode (unset for the flow's own),
# as sign-off times them.
set corner $::env(ECO_CORNER)
if {$corner eq "slow"} {
    set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} elseif {$corner eq "fast"} {
    set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    error "eco_axi: unknown corner '$corner'"
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ECO_DESIGN)
file delete -force $::env(ECO_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
# Free scan_en in shift mode
# With scan_en held at 1 the timer passes no edge through the AXI clock gate,
# whose test enable it drives, and the AXI registers lose their latency (see
# axi_repair.tcl).
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Estimate unrouted nets, then read the SPEF of the routed ones
# ECO_SPEF is the base flow's SPEF without the nets that the ECO unrouted,
# whose old parasitics no longer match their pins.
eco_count_unwired "in the database"
global_route -start_incremental
estimate_parasitics -global_routing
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

# Hold the AXI paths from input to output
# The AXI readies are combinational from AXI inputs and have little setup
# room at SS, so hold buffers go on the registers' own branches instead (see
# axi_repair.tcl).
set inputs [get_ports -filter "direction == input" axi_*]
set outputs [get_ports -filter "direction == output" axi_*]
set held [dict create]
foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL"} {
            dict set held [get_full_name $net] $net
        }
    }
}
if {[dict size $held] == 0} {
    error "eco_axi: found no path from an AXI input to an AXI output"
}
set held_nets [dict values $held]
set_dont_touch $held_nets
puts "eco_axi: holding [dict size $held] nets on paths from AXI inputs to AXI outputs"

# Repair hold
set before [eco_snapshot]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $held_nets

eco_legalize $before
eco_axi_report after

# Unroute the changed nets and route them globally
if {[eco_unroute $before] == 0} {
    puts "eco_axi: the repair changed nothing"
}
# Let the router finish on a congested routed block
# On run p9 the second session's incremental route stopped with GRT-0116,
# counting the detailed routes around 34 changed nets as overflow; the
# detailed router resolves that, and its own checks judge the result.
global_route -end_incremental -allow_congestion
eco_count_unwired "to route in detail"
write_db $::env(ECO_DESIGN)
eco_write_unrouted $::env(ECO_DESIGN).unrouted
puts "eco_axi: wrote $::env(ECO_DESIGN)"
