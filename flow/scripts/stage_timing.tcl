# Timing of a saved stage at one corner

# Sign-off times each corner in a session of its own. The flow's sessions load
# both corners, and then give the AXI clock the fast corner's early and the
# slow corner's late source latency, so their AXI figures are false. This
# script loads one corner, as sign-off does, with placement parasitics and
# clock wires on M5 as the flow estimates them.
set corner $::env(STAGE_CORNER)
if {$corner eq "slow"} {
    set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} elseif {$corner eq "fast"} {
    set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
    error "stage_timing: unknown corner '$corner'"
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(STAGE_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "stage_timing: [file tail $::env(STAGE_DESIGN)], mode $::env(MODE), corner $corner, placement parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {cap slew fanout}
report_checks -path_delay max -to [get_ports axi_awready] -digits 1 -fields {cap slew} -format full_clock_expanded
