# Timing of a saved stage at one corner

source [file join [file dirname [info script]] one_corner.tcl]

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
