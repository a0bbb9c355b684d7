# Scan chain order by clock branch

# The stitch after global placement orders each chain by location, before
# any clock tree exists. On run p7's tree, 13,206 of 23,989 links joined flops
# on different leaf buffers, and 2,153 of the links between leaves of
# different parents needed hold buffers (2,374 in all), where no link inside
# one leaf did. Each chain keeps its flops, its scan_in pin and its last flop,
# which drives the scan_out gate, and takes the others leaf by leaf: leaves in
# the order of the branch above them, and each leaf's flops in their stitched
# order.
set block [ord::get_db_block]

# Return the clock nets from a flop's leaf up two branch levels
proc clock_branch_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [lreverse $nets]
}

# Return the scan flop that a net feeds through its SI pin, and the net at that pin
# Placement repair can have buffered a link, so buffers are followed.
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return [list $inst $net]
            }
            if {[$iterm isInputSignal] && [string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set moved_links 0
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    # Trace the chain from its scan_in buffer
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first_net $port_net
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm Y] ne "NULL"} {
            set first_net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set flops {}
    set feeds [dict create]
    set net $first_net
    while {[set found [next_scan_flop $net]] ne ""} {
        lassign $found inst feed
        if {[llength $flops]} {
            dict set feeds [[lindex $flops end] getName] $feed
        } else {
            set first_net $feed
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] < 2} {
        utl::error FLW 935 "Chain $chain traces to [llength $flops] flops"
    }

    # Rank each branch level by the first flop that reaches it
    set last [lindex $flops end]
    set keyed {}
    set rank [dict create]
    set index 0
    foreach inst [lrange $flops 0 end-1] {
        set key {}
        foreach name [clock_branch_nets $inst] {
            if {![dict exists $rank $name]} {
                dict set rank $name [dict size $rank]
            }
            lappend key [dict get $rank $name]
        }
        lappend keyed [list $key $index $inst]
        incr index
    }
    set order {}
    foreach entry [lsort -command {apply {{a b} {
        foreach x [lindex $a 0] y [lindex $b 0] {
            if {$x ne $y} {
                return [expr {$x eq "" ? -1 : ($y eq "" ? 1 : $x - $y)}]
            }
        }
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $keyed] {
        lappend order [lindex $entry 2]
    }
    lappend order $last

    # Stitch the chain again in that order
    set previous $first_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
            incr moved_links
        }
        if {$inst ne $last} {
            set previous [dict get $feeds [$inst getName]]
        }
    }
    incr chain
}
puts "scan_reorder: $chain chains ordered by clock branch, $moved_links scan inputs moved"
