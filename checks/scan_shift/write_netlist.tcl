# Scan netlist from a placed database

read_db $::env(SCAN_DESIGN)

if {[info exists ::env(SCAN_CASE)]} {
    puts "scan_shift: applying [file tail $::env(SCAN_CASE)]"
    source $::env(SCAN_CASE)
}

write_verilog $::env(SCAN_NETLIST)
puts "scan_shift: wrote $::env(SCAN_NETLIST)"
