# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16

# Return the net behind an input port's buffer, adding the buffer if the port has none
proc input_net {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $loads]} {
        utl::error FLW 931 "Input $port_name drives [llength $loads] pins and no single buffer"
    }
    set name [regsub -all {[^A-Za-z0-9]+} $port_name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    place_near_port $buffer $port_name
    return $buffered
}

# Return the input pin of an output port's buffer, adding the buffer if the port has none
proc output_buffer_input {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1} {
        return [[$driver getInst] findITerm A]
    }
    set name [regsub -all {[^A-Za-z0-9]+} $port_name _]
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    [$buffer findITerm Y] connect $port_net
    place_near_port $buffer $port_name
    return [$buffer findITerm A]
}

# Put a new buffer beside its pin for the detailed placer to legalize
proc place_near_port {inst port_name} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Tell whether a flop's value is known once reset has been applied
# The flop must be cleared by a synchronous reset (the synthesized names keep
# Yosys's $_SDFF and $_SDFFE cells), and so must every register in the fan-in
# of its D pin, and of theirs, up to a bound. Ports are driven in reset. A
# macro or a register without reset in that cone could carry an unknown into
# the flop after reset ends.
proc cleared_by_reset {inst} {
    set pattern {*$_SDFF*}
    if {![string match $pattern [$inst getName]]} {
        return 0
    }
    set seen [dict create [$inst getName] 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set data_pin {}
        foreach pin [get_pins -of_objects [get_cells [$current getName]]] {
            if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] eq "D"} {
                set data_pin $pin
            }
        }
        foreach cell [get_fanin -to $data_pin -flat -startpoints_only -only_cells] {
            set source [sta::sta_to_db_inst $cell]
            if {$source eq "NULL" || [dict exists $seen [$source getName]]} {
                continue
            }
            if {![string match $pattern [$source getName]] || [[$source getMaster] isBlock]} {
                return 0
            }
            dict set seen [$source getName] 1
            lappend queue $source
            if {[dict size $seen] > 200} {
                return 0
            }
        }
    }
    return 1
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 932 "Only $flop_count scan flops for $chain_count chains"
}

# Connect every shift enable
set enable_net [input_net scan_en]
foreach entry $flops {
    [[lindex $entry 0] findITerm SE] connect $enable_net
}

# Choose the last flop of each chain
# A chain that ends on a flop without reset leaves scan_out unknown after
# reset. Each chain ends instead on the nearest flop to its scan_out pin that
# reset clears for good (see cleared_by_reset). On the placed database of run
# p7 only 40 AXI registers qualify (39 configuration bits and the write
# response flag), all beside the AXI port in the middle of the south edge.
# The design has no synchronizer, so no chain can end on a first stage.
set candidates {}
foreach entry $flops {
    if {[cleared_by_reset [lindex $entry 0]]} {
        lappend candidates $entry
    }
}
puts "scan_stitch: [llength $candidates] flops are cleared by reset with their whole fan-in"
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set nearest ""
    foreach entry $candidates {
        lassign $entry inst x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$entry ni $ends && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $entry]
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 934 "No flop that reset clears is left to end chain $chain"
    }
    lappend ends [lindex $nearest 1]
    puts "scan_stitch: chain $chain ends on [[lindex $nearest 1 0] getName]"
}
set rest {}
foreach entry $flops {
    if {$entry ni $ends} {
        lappend rest $entry
    }
}

# Stitch one chain per vertical stripe of the die
# Each chain starts at its scan_in pin on the south edge, climbs the west half of
# its stripe, comes back down the east half and ends on its chosen flop.
set flops [lsort -integer -index 1 $rest]
set flop_count [llength $flops]
set first 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $chain_count}]
    set stripe [lrange $flops $first [expr {$last - 1}]]
    set middle [expr {[llength $stripe] / 2}]
    set climb [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set descent [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    set order [concat $climb $descent [list [lindex $ends $chain]]]

    set previous_net [input_net "scan_in\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $previous_net
        }
    }

    # Take the port away from its tie cell
    set port_input [output_buffer_input "scan_out\[$chain\]"]
    set tie_net [$port_input getNet]
    $port_input disconnect
    $port_input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie_net
    }
    set longest [expr {max($longest, [llength $stripe])}]
    set first $last
}
puts "Stitched [expr {$flop_count + $chain_count}] scan flops into $chain_count chains of at most [expr {$longest + 1}]"

# Check the constraints with the chains in place
if {![check_setup -verbose]} {
    utl::error FLW 933 "check_setup reports unconstrained or unclocked items"
}
