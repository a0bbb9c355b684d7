# Macro and clock gate branches

source [file join [file dirname [info script]] clock_arrivals.tcl]

# Share these with the procedures below, because the flow sources this file
# inside a procedure of its own
global block dbu branches tap_master delay_master
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the location of a pin in um
proc pin_location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# List the nets of a clock tree below a net, with their arrivals at FF
# Each net is timed at its latest load, and located by all its pins.
proc tree_nets {top} {
    set nets {}
    set frontier [get_nets [$top getName]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set loads [get_pins -of_objects $net -filter "direction == input"]
            if {![llength $loads]} {
                continue
            }
            set points {}
            foreach pin [get_pins -of_objects $net] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm ne "NULL"} {
                    lappend points [pin_location $iterm]
                }
            }
            foreach cell [get_cells -of_objects $loads -filter "is_buffer == 1"] {
                set output [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "direction == output"]]
                if {[$output getNet] ne "NULL"} {
                    lappend next [get_nets [[$output getNet] getName]]
                }
            }
            lappend nets [dict create net [sta::sta_to_db_net $net] points $points fast [latest_arrival $loads fast]]
        }
        set frontier $next
    }
    return $nets
}

# Pick the latest tree net that arrives no later than a time, near a location
# Nets with a pin within 50 um are preferred, then within 100 um, then the
# nearest. Returns the net and its arrival.
proc pick_tree_net {nets location latest excluded} {
    lassign $location x y
    set reachable {}
    foreach entry $nets {
        if {[dict get $entry fast] eq "" || [dict get $entry fast] > $latest
                || [dict get $entry net] in $excluded} {
            continue
        }
        set distance inf
        foreach point [dict get $entry points] {
            lassign $point px py
            set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
        }
        lappend reachable [list $distance [dict get $entry net] [dict get $entry fast]]
    }
    if {![llength $reachable]} {
        utl::error FLW 961 "No tree net near $location arrives before [format %.0f $latest] ps"
    }
    foreach radius {50 100} {
        set near {}
        foreach item $reachable {
            if {[lindex $item 0] <= $radius} {
                lappend near $item
            }
        }
        if {[llength $near]} {
            return [lrange [lindex [lsort -real -decreasing -index 2 $near] 0] 1 end]
        }
    }
    return [lrange [lindex [lsort -real -index 0 $reachable] 0] 1 end]
}

# Create a buffer ahead of some instance pins, on the net that they are on now
proc insert_cell {master name iterms location} {
    global block dbu
    set upstream [[lindex $iterms 0] getNet]
    set cell [odb::dbInst_create $block $master $name]
    set downstream [odb::dbNet_create $block ${name}_net]
    $downstream setSigType CLOCK
    if {$upstream ne "NULL"} {
        [$cell findITerm A] connect $upstream
    }
    [$cell findITerm Y] connect $downstream
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $downstream
    }
    lassign $location x y
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    return $cell
}

# Connect a branch's tap cell to a tree net
proc tap {name choice} {
    global branches
    lassign $choice net arrival
    set input [[dict get $branches $name tap] findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    dict set branches $name net $net
    dict set branches $name net_arrival $arrival
}

# Return the nets from a pin up to the clock port, through buffers
proc upstream_nets {pin} {
    set nets {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

# Take a buffer out and drive its loads from its input net
proc remove_cell {cell} {
    set upstream [[$cell findITerm A] getNet]
    set downstream [[$cell findITerm Y] getNet]
    foreach iterm [$downstream getITerms] {
        if {[$iterm getInst] ne $cell} {
            $iterm disconnect
            $iterm connect $upstream
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $downstream
}

# Add delay cells ahead of a branch's pins
proc add_delays {name count} {
    global branches delay_master
    set delays [dict get $branches $name delays]
    for {set i 0} {$i < $count} {incr i} {
        set delay_name [regsub -all {[^A-Za-z0-9]+} $name _]_clock_delay_[llength $delays]
        set iterms [lmap pin [dict get $branches $name pins] {sta::sta_to_db_pin $pin}]
        lappend delays [insert_cell $delay_master $delay_name $iterms [dict get $branches $name place]]
    }
    dict set branches $name delays $delays
}

# Take the last delay cell out again
proc remove_delay {name} {
    global branches
    set delays [dict get $branches $name delays]
    remove_cell [lindex $delays end]
    dict set branches $name delays [lrange $delays 0 end-1]
}

# Return how far a branch leads its registers at FF
# A macro is measured against the earliest clk register that it exchanges data
# with, the clock gate by the mean of the AXI registers against the clk mean.
proc branch_lead {name} {
    global branches
    set branch [dict get $branches $name]
    if {[dict get $branch kind] eq "macro"} {
        return [macro_clock_offset [dict get $branch cell] [dict get $branch registers] fast]
    }
    return [expr {[mean_register_arrival clk fast] - [gated_register_arrival [dict get $branch cell] axi_clk fast]}]
}

# Collect the branches
# A macro's clock should lead its registers by 20 to 40 ps more than the
# specification's offset, because repair and routing take about 15 ps of the
# lead. The AXI registers should sit within 10 ps of the clk registers.
set offset $::env(MACRO_CLOCK_OFFSET)
set branches [dict create]
foreach macro [macro_cells] {
    set pins [get_pins -of_objects $macro -filter "is_clock == 1"]
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    lassign [pin_location $iterm] x y
    set box [[$iterm getInst] getBBox]
    set outward [expr {$x * $dbu < ([$box xMin] + [$box xMax]) / 2 ? -1.5 : 1.5}]
    dict set branches [get_full_name $macro] [dict create kind macro cell $macro pins $pins \
        registers [macro_register_pins $macro] place [list [expr {$x + $outward}] $y] \
        low [expr {$offset + 20}] high [expr {$offset + 40}] delays {} settled 0]
}
set gate [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_pin [get_pins -of_objects $gate -filter "is_clock == 1"]
set gate_name [get_full_name $gate]
set gate_location [pin_location [sta::sta_to_db_pin $gate_pin]]
dict set branches $gate_name [dict create kind gate cell $gate pins $gate_pin \
    place $gate_location low -10 high 10 delays {} settled 0]
set macro_names [dict keys [dict remove $branches $gate_name]]
puts "clock_branches: [llength $macro_names] macros and the AXI clock gate"

# Find where the macro spur leaves the register trunk
foreach pin [register_clock_pins clk] {
    if {[clock_arrival $pin fast clk] ne ""} {
        set register_nets [upstream_nets $pin]
        break
    }
}
set macro_nets [upstream_nets [lindex [dict get $branches [lindex $macro_names 0] pins] 0]]
set split_net ""
foreach net $macro_nets {
    if {$net in $register_nets} {
        set split_net $net
        break
    }
}
if {$split_net eq ""} {
    utl::error FLW 962 "The macro and register trees share no net"
}
set register_root [[[lindex $register_nets [expr {[lsearch $register_nets $split_net] - 1}]] getFirstOutput] getInst]
puts "clock_branches: the trees part at [$split_net getName], the register tree starts at [$register_root getName]"

# Measure the macros' lead on their own spur
estimate_parasitics -placement
set leads [lmap name $macro_names {branch_lead $name}]
puts [format "clock_branches: macros lead by %.1f to %.1f ps at FF" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# Delay the register tree until every macro leads enough
# These cells stand at the root of the register tree, so every register and
# the AXI gate branch share their delay.
set register_delays 0
set low [dict get $branches [lindex $macro_names 0] low]
while {[tcl::mathfunc::min {*}$leads] < $low && $register_delays < 12} {
    set root_input [$register_root findITerm A]
    insert_cell $delay_master register_clock_delay_$register_delays [list $root_input] [pin_location $root_input]
    incr register_delays
    estimate_parasitics -placement
    set leads [lmap name $macro_names {branch_lead $name}]
}
puts [format "clock_branches: %d delay cells at the register tree root, macros lead by %.1f to %.1f ps at FF" \
    $register_delays [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

# Hang the AXI clock gate on the register tree
# Its tap cell stands beside the gate and takes the latest nearby tree net that
# arrives about 60 ps before the clk mean, which the gate and the AXI tree take
# up. It moves to an earlier net while the AXI registers are still too late.
set nets [tree_nets [[$register_root findITerm Y] getNet]]
set gate_tap [insert_cell $tap_master axi_clock_gate_tap [list [sta::sta_to_db_pin $gate_pin]] $gate_location]
dict set branches $gate_name tap $gate_tap
dict set branches $gate_name excluded {}
tap $gate_name [pick_tree_net $nets $gate_location [expr {[mean_register_arrival clk fast] - 60}] {}]
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set lead [branch_lead $gate_name]
    set low [dict get $branches $gate_name low]
    puts [format "clock_branches: the AXI clock gate taps %s and leads by %.1f ps at FF" \
        [[dict get $branches $gate_name net] getName] $lead]
    if {$lead >= $low} {
        break
    }
    set excluded [linsert [dict get $branches $gate_name excluded] end [dict get $branches $gate_name net]]
    dict set branches $gate_name excluded $excluded
    set latest [expr {[dict get $branches $gate_name net_arrival] - ($low - $lead) - 2}]
    tap $gate_name [pick_tree_net $nets $gate_location $latest $excluded]
}

# Trim each branch with delay cells
# A BUFx4 beside a macro adds about 20 ps at FF. A branch that falls below its
# window loses delay cells again until it is back inside, and then settles.
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name branch} $branches {
        if {[dict get $branch settled]} {
            continue
        }
        set lead [branch_lead $name]
        if {$lead < [dict get $branch low] && [llength [dict get $branch delays]]} {
            remove_delay $name
            dict set branches $name backing 1
            incr changed
        } elseif {$lead > [dict get $branch high] && ![dict exists $branch backing]} {
            set middle [expr {([dict get $branch low] + [dict get $branch high]) / 2.0}]
            add_delays $name [expr {max(1, round(($lead - $middle) / 20.0))}]
            incr changed
        } else {
            dict set branches $name settled 1
        }
    }
    puts "clock_branches: trim round $round, $changed branches changed"
    if {!$changed} {
        break
    }
}

# Report each branch
estimate_parasitics -placement
dict for {name branch} $branches {
    puts [format "clock_branches: %s with %d delay cells leads by %.1f ps at FF" $name \
        [llength [dict get $branch delays]] [branch_lead $name]]
}

# Connect the supply pins of the new cells
global_connect
