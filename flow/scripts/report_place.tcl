# Placement report

source $::env(PLATFORM_TCL)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set report_dir $::env(FLOW_REPORT_DIR)
file mkdir $report_dir

# Time the placed design at the slow corner
puts "report_place: timing mode $::env(MODE) at the slow corner with placement parasitics"
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt

# Report the allocation loop
set allocator_flops {}
foreach register [all_registers -cells] {
    if {[string match u_switch_allocator.* [get_full_name $register]]} {
        lappend allocator_flops $register
    }
}
puts "report_place: [llength $allocator_flops] allocator registers"
if {[llength $allocator_flops]} {
    set loop_from [get_pins -of_objects $allocator_flops -filter "direction == output"]
    set loop_to [get_pins -of_objects $allocator_flops -filter "direction == input"]
    report_checks -path_delay max -through $loop_from -to $loop_to -group_path_count 5 \
        -endpoint_path_count 1 -fields {fanout} -digits 1 > $report_dir/allocation_loop.rpt
    report_checks -path_delay max -through $loop_from -to $loop_to -format end -digits 1
}

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
        incr cell_count
    }
}
puts "report_place: $cell_count standard cells without taps, LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cell_count}]]%)"
report_design_area

# Estimate routing overflow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
puts "report_place: congestion in $report_dir/congestion.rpt"
