# AXI output slack at one corner

source [file join [file dirname [info script]] one_corner.tcl]

# Print hold and setup slack of each AXI output
foreach port [get_ports -filter "direction == output" axi_*] {
    set hold [format %.1f [get_property $port slack_min]]
    set setup [format %.1f [get_property $port slack_max]]
    puts "axi_slack: $corner [get_full_name $port] $hold $setup"
}
