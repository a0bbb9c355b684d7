# Trial of an ECO on the routed database, up to the incremental global route
#
# Run p6's routed layout misses hold on a few link credit inputs (-18.9 ps at
# SS, -9.2 ps at FF) and the slew limit on two long nets (up to 354 ps at FF
# against 320). This trial reads the final database with its extracted
# parasitics in both corners, repairs slew, capacitance and hold there, and
# ends with the incremental global route, so that the repair's effect and the
# nets to route again are known before a detailed route is spent on them. It
# writes ECO_OUTPUT and leaves the stage's results untouched. It is not part
# of make signoff.
#
# Environment: the ORFS variables (make run), ECO_OUTPUT (database to write).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# The platform has one set of RC rules, so both corners read the same SPEF
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# With both corners loaded the AXI clock's latency is false (see
# one_corner.tcl), so its paths are left out as in the other repairs
set axi_clock [get_clocks axi_clk]
set_false_path -from $axi_clock
set_false_path -to $axi_clock

proc eco_report {label} {
    foreach corner {slow fast} {
        set line "eco_trial: $label $corner"
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            append line [format ", worst %s %.1f ps" $check [get_property $path slack]]
        }
        puts $line
    }
    report_check_types -max_slew -violators
}
eco_report before

# Record every instance's master and place, to find what the repair changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_passes 4 -verbose
detailed_placement
eco_report after

# Take the wires off every net that touches a new, resized or moved instance
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_trial: $changed instances new, resized or moved, wires taken off $destroyed nets"
global_route -end_incremental
write_db $::env(ECO_OUTPUT)
puts "eco_trial: wrote $::env(ECO_OUTPUT)"
