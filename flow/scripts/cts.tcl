# Clock tree preparation

# Remove the tie cells that the scan stitch left driving nothing
source [file join [file dirname [info script]] remove_dangling_ties.tcl]

# Estimate clock wires as M5
# The platform's clock wire estimate of 51 ohm/um fits no layer that the clock
# uses. M5, in the middle of the clock's M4 to M7, has 19.
set_wire_rc -clock -layer M5

# Take the AXI clock gate off the clock net
# The tree builder would put the gate on the macros' tree and leave the AXI
# registers about 200 ps ahead of the clk registers. The gate is hung on the
# register tree once that is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne $clock_net} {
        utl::error FLW 941 "[get_full_name $pin] is not on the clk net"
    }
    $iterm disconnect
    puts "cts: took [get_full_name $pin] off the clk net"
}
