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

# Stitch one chain per vertical stripe of the die
# Each chain starts at its scan_in pin on the south edge, climbs the west half of
# its stripe and comes back down the east half.
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set first 0
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $chain_count}]
    set stripe [lrange $flops $first [expr {$last - 1}]]
    set middle [expr {[llength $stripe] / 2}]
    set climb [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set descent [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    set order [concat $climb $descent]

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

    # Gate the chain's output with the shift enable
    # Most flops have no reset, so the last one's value is unknown after reset.
    # With scan_en low the AND holds scan_out at 0, as the RTL ties it, and the
    # chain passes only while it shifts.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    place_near_port $gate "scan_out\[$chain\]"
    set port_input [output_buffer_input "scan_out\[$chain\]"]
    set tie_net [$port_input getNet]
    $port_input disconnect
    $port_input connect $gated_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie_net
    }
    set longest [expr {max($longest, [llength $stripe])}]
    set first $last
}
puts "Stitched $flop_count scan flops into $chain_count chains of at most $longest, each gated by scan_en at its scan_out"

# Check the constraints with the chains in place
if {![check_setup -verbose]} {
    utl::error FLW 933 "check_setup reports unconstrained or unclocked items"
}
