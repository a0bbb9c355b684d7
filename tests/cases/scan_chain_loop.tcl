# Scan chain 3 closed on its last flop

set block [ord::get_db_block]

# Follow scan_out[3] back through its buffers to the last flop
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}

# Feed that flop's own output back into its scan input
set scan_input [$driver findITerm SI]
$scan_input disconnect
$scan_input connect [[$driver findITerm QN] getNet]
puts "scan_chain_loop: [$driver getName] now shifts its own output"
