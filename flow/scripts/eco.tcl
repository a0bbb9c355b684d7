# ECO on the routed database: the last slew and hold violations
#
# Run p6's routed layout missed hold on a few link credit inputs (-18.9 ps at
# SS, -9.2 ps at FF) and the slew limit on two long nets of the vault port's
# read select (up to 354 ps at FF against 320), all of which the repairs
# before detailed routing had met on their estimates. This step reads the
# final database of the base flow with its extracted parasitics in both
# corners, repairs slew, capacitance and hold there, legalizes only the new
# and resized cells, takes the wires off every net that touches one of them,
# and routes those nets globally again. It writes 5_1_grt.odb and its SDC in
# the ECO's results, from which the stock detailed route, fill, final report
# and GDS steps run as in the base flow.
#
# Environment: the ORFS variables (make run), ECO_SOURCE (the base flow's
# results folder).
source $::env(SCRIPTS_DIR)/load.tcl

# The stock run target hides the session's exit status, so a session that
# stops early leaves no database for the detailed route to take up
file delete -force $::env(RESULTS_DIR)/5_1_grt.odb
foreach suffix {odb sdc} {
    file copy -force $::env(ECO_SOURCE)/6_final.$suffix $::env(RESULTS_DIR)/5_0_eco_input.$suffix
}
load_design 5_0_eco_input.odb 5_0_eco_input.sdc
set_propagated_clock [all_clocks]

# The platform has one set of RC rules, so both corners read the same SPEF
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}

# With both corners loaded the AXI clock's latency is false (see
# one_corner.tcl), so its paths are left out as in the other repairs
set axi_clock [get_clocks axi_clk]
set_false_path -from $axi_clock
set_false_path -to $axi_clock

proc eco_report {label} {
    foreach corner {slow fast} {
        set line "eco: $label $corner"
        foreach {check delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            append line [format ", worst %s %.1f ps" $check [get_property $path slack]]
        }
        puts $line
    }
    report_check_types -max_slew -max_capacitance -violators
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

# Legalize with every cell that the repair left as it was locked, so that
# only new and resized cells move and the other wires stay valid
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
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
puts "eco: $changed instances new, resized or moved, wires taken off $destroyed nets"
if {$changed == 0} {
    puts "eco: the repair changed nothing"
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_0_eco_input.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "eco: wrote $::env(RESULTS_DIR)/5_1_grt.odb"
