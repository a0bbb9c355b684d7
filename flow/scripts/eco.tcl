# ECO repair at both corners

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# Remove the last results
# The stock run target hides the session's exit status, so a session that
# stops early must leave no database for the next step to take up. ECO_SOURCE
# is the base flow's results folder, ECO_DESIGN the database to write.
file delete -force $::env(ECO_DESIGN) $::env(RESULTS_DIR)/5_1_grt.odb
foreach suffix {odb sdc} {
    file copy -force $::env(ECO_SOURCE)/6_final.$suffix $::env(RESULTS_DIR)/5_0_eco_input.$suffix
}
load_design 5_0_eco_input.odb 5_0_eco_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Read the SPEF in both corners
# The platform has one set of RC rules, so both corners read the same SPEF.
set spef $::env(ECO_SOURCE)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Leave the AXI clock out
# With both corners loaded the AXI clock's latency is false (see
# one_corner.tcl), so its paths are left to eco_axi.tcl, which times one
# corner at a time.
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
eco_count_unwired "in the routed database"
set before [eco_snapshot]

# Estimate the nets that the repair changes
# The repair gives a net that it splits or creates the parasitics of the
# session's estimate, and with SPEF alone there is none, so such a net would
# be timed without wire. The global-route estimate covers every net first,
# and the SPEF read again then replaces it on every routed net.
remove_fillers
global_route -start_incremental
eco_count_unwired "after the incremental global route started"
eco_estimate eco
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
eco_report "SPEF over the global-route estimate"

# Repair slew and capacitance
eco_repair eco repair_design -slew_margin 10 -cap_margin 10
eco_count_unwired "after repair_design"

# Repair setup by sizing alone
# The extracted parasitics give sign-off's setup within a few ps (run p9:
# -43.0 ps here, -42.8 ps signed off), while the placement and global-route
# estimates that the earlier repairs used missed by 20 ps. A resized cell
# keeps its place and only its nets are routed again; new buffers would need
# new wires across a routed block. The margin (ECO_SETUP_MARGIN, in ps, 5 in
# the first round and 15 in the second, see flow/route.mk) covers the global
# route's estimate of the nets that the repair changes.
eco_repair eco repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_last_gasp \
    -skip_buffer_removal -max_passes 4 -verbose
eco_count_unwired "after the setup repair"
eco_report "after the setup repair"

# Repair hold
eco_repair eco repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 4 -verbose
eco_count_unwired "after repair_timing"

eco_legalize $before
eco_count_unwired "after legalization"
eco_report after

# Unroute the changed nets, route them globally and save
eco_save eco $before
