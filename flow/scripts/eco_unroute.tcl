# Unroute nets of pins without access

# The detailed router stops with DRT-1231 on a pin of an untouched, routed net
# whose access it meets again in the ECO's first pass. Taking that net's
# wires off lets the router reach the pin from its guides, as for the nets
# that the repair changed.
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]

# Take the wires off each listed pin's net
set destroyed 0
foreach pin [split [string trim $::env(ECO_UNROUTE_PINS)] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_unroute: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_unroute: no net on pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "eco_unroute: pin $pin, net [$net getName]"
}
if {$destroyed == 0} {
    error "eco_unroute: no listed net had wires, so a retry would stop on the same pins"
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "eco_unroute: wires taken off $destroyed nets, wrote 5_1_grt.odb"
