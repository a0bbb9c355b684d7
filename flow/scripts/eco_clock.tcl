# ECO of the clock tree's leaf nets at TT, mode func
#
# The clock slew limit is judged at TT on the register and macro clock pins.
# The tree builder can leave a leaf net whose sinks stand in two groups far
# apart, and the far group's slew is then set by the wire between them.
#
# CLOCK_STAGE=repair: times CLOCK_DESIGN with its extraction CLOCK_SPEF. Each
# clock pin whose slew is over CLOCK_SLEW_TARGET ps moves to the leaf net of
# the nearest other leaf buffer that is nearer to it than its own, whose
# output arrival is within CLOCK_ARRIVAL_TOLERANCE ps of the pin's own clock
# arrival (which the slow edge on the long wire has already made late), and
# whose load stays within half as much again as the tree's largest leaf
# fanout (the tree builder fills its clusters, so every leaf near a far group
# has the largest fanout already). No cell is added,
# resized or moved. The nets whose pins changed lose their wires and are
# routed globally, and the slews are timed again with the global route's
# estimate of those nets and the extraction of all others. The session fails
# if a pin over the target has no such leaf net, or if any pin is still over
# the target. Writes CLOCK_OUTPUT, its unrouted nets to CLOCK_OUTPUT.unrouted
# and the moves to CLOCK_MOVES. With no pin over the target it writes only
# the moves file, with none in it.
# CLOCK_STAGE=check: times CLOCK_DESIGN with CLOCK_SPEF and fails if a clock
# pin is over the target.

source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The macros have a typical view only
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(CLOCK_DESIGN)
set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SPEF)

set target $::env(CLOCK_SLEW_TARGET)
set block [ord::get_db_block]

# The clock pins of every register and macro, with their slews in ps
proc clock_pin_slews {} {
    set slews [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set slews [get_full_name $pin] [list [get_property $pin slew_max] $pin]
    }
    if {[dict size $slews] == 0} {
        puts "eco_clock: FAIL, the design has no register clock pin"
        exit 1
    }
    return $slews
}

# The clock pins over the target, worst first, and a report line
proc clock_over {label} {
    set slews [clock_pin_slews]
    set over {}
    set worst 0
    dict for {name entry} $slews {
        lassign $entry slew pin
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew > $::target} {
            lappend over [list $name $slew $pin]
        }
    }
    puts [format "eco_clock: %s, %d clock pins, worst slew %.1f ps at TT, %d over the target of %s ps" \
        $label [dict size $slews] $worst [llength $over] $::target]
    return [lsort -real -decreasing -index 1 $over]
}

proc pin_xy {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set over [clock_over before]

if {$::env(CLOCK_STAGE) eq "check"} {
    if {[llength $over]} {
        foreach entry [lrange $over 0 9] {
            puts [format "eco_clock: %s at %.1f ps" {*}[lrange $entry 0 1]]
        }
        puts "eco_clock: FAIL, [llength $over] clock pins over the target of $target ps at TT"
        exit 1
    }
    puts "eco_clock: checked, no clock pin over the target"
    exit 0
} elseif {$::env(CLOCK_STAGE) ne "repair"} {
    puts "eco_clock: FAIL, unknown CLOCK_STAGE '$::env(CLOCK_STAGE)'"
    exit 1
}

# Leaf nets: nets of register or macro clock pins, driven by a buffer
# Each gives its driver's pin, the driver's output arrival and its load.
set leaves [dict create]
set largest 0
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if {[dict exists $leaves $name]} {
        continue
    }
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        continue
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        continue
    }
    set driver [sta::sta_to_db_pin [lindex $drivers 0]]
    set load [expr {[$net getITermCount] - 1}]
    set largest [expr {max($largest, $load)}]
    dict set leaves $name [list $driver [clock_arrival [lindex $drivers 0] default] $load]
}
set load_cap [expr {$largest + $largest / 2}]
puts "eco_clock: [dict size $leaves] leaf nets, the largest with $largest loads, moves up to $load_cap"

set moves {}
if {[llength $over]} {
    remove_fillers
    global_route -start_incremental
    set tolerance $::env(CLOCK_ARRIVAL_TOLERANCE)
    set changed [dict create]
    set arrivals_before [dict create]
    foreach entry $over {
        lassign $entry name slew pin
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set from [$net getName]
        if {![dict exists $leaves $from]} {
            puts "eco_clock: FAIL, $name at [format %.1f $slew] ps is not on a leaf net driven by a buffer"
            exit 1
        }
        lassign [dict get $leaves $from] own_driver
        set own_arrival [clock_arrival $pin default]
        dict set arrivals_before $name $own_arrival
        set xy [pin_xy $iterm]
        set own_distance [distance $xy [pin_xy $own_driver]]
        set best ""
        set best_distance $own_distance
        dict for {leaf entry} $leaves {
            lassign $entry driver arrival load
            if {$leaf eq $from || $load >= $load_cap || abs($arrival - $own_arrival) > $tolerance} {
                continue
            }
            set d [distance $xy [pin_xy $driver]]
            if {$d < $best_distance} {
                set best $leaf
                set best_distance $d
            }
        }
        if {$best eq ""} {
            set near {}
            dict for {leaf entry} $leaves {
                lassign $entry driver arrival load
                lappend near [list [distance $xy [pin_xy $driver]] $leaf $load [expr {$arrival - $own_arrival}]]
            }
            foreach entry [lrange [lsort -integer -index 0 $near] 0 4] {
                lassign $entry d leaf load delta
                puts [format "eco_clock: near leaf %s at %.1f um, %d loads, output arrival %+.1f ps from the pin's" \
                    $leaf [expr {$d / 1000.0}] $load $delta]
            }
            puts [format "eco_clock: FAIL, %s at %.1f ps has no leaf buffer nearer than its own (%.1f um) with an output arrival within %s ps of the pin's" \
                $name $slew [expr {$own_distance / 1000.0}] $tolerance]
            exit 1
        }
        lassign [dict get $leaves $best] driver arrival load
        set to [$block findNet $best]
        $iterm disconnect
        $iterm connect $to
        dict set leaves $best [list $driver $arrival [expr {$load + 1}]]
        lassign [dict get $leaves $from] d a l
        dict set leaves $from [list $d $a [expr {$l - 1}]]
        dict set changed $from $net
        dict set changed $best $to
        lappend moves [list $name $from $best [format %.1f $slew] [format %.1f [expr {$own_distance / 1000.0}]] \
            [format %.1f [expr {$best_distance / 1000.0}]] [format %.1f [expr {$arrival - $own_arrival}]]]
        puts [format "eco_clock: %s (%.1f ps) from %s (%.1f um) to %s (%.1f um, output arrival %+.1f ps from the pin's)" \
            $name $slew $from [expr {$own_distance / 1000.0}] $best [expr {$best_distance / 1000.0}] [expr {$arrival - $own_arrival}]]
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_clock: [llength $moves] clock pins moved, wires taken off [dict size $changed] nets"
    global_route -end_incremental -allow_congestion
    eco_count_unwired "to route in detail"

    # Time again: the global route's estimate on the changed nets, the
    # extraction on all others
    estimate_parasitics -global_routing
    set unrouted $::env(CLOCK_OUTPUT).unrouted
    eco_write_unrouted $unrouted
    set spef $::env(CLOCK_OUTPUT).spef
    exec python3 [file join [file dirname [info script]] eco_spef.py] $::env(CLOCK_SPEF) $unrouted $spef >@ stdout
    read_spef $spef
    file delete $spef
    set left [clock_over "after the moves, changed nets estimated"]
    foreach move $moves {
        set name [lindex $move 0]
        set pin [get_pins -of_objects [get_nets [lindex $move 2]] -filter "direction == input"]
        foreach candidate $pin {
            if {[get_full_name $candidate] eq $name} {
                puts [format "eco_clock: %s clock arrival %.1f ps before, %.1f ps after, slew %.1f ps" $name \
                    [dict get $arrivals_before $name] [clock_arrival $candidate default] [get_property $candidate slew_max]]
            }
        }
    }
    if {[llength $left]} {
        foreach entry [lrange $left 0 9] {
            puts [format "eco_clock: %s at %.1f ps" {*}[lrange $entry 0 1]]
        }
        puts "eco_clock: FAIL, [llength $left] clock pins still over the target after the moves"
        exit 1
    }
}

set out [open $::env(CLOCK_MOVES) w]
puts $out "# Clock pins moved by the ECO (flow/scripts/eco_clock.tcl): pin, leaf net before, leaf net after,\
    slew before (ps, TT), distance to the driver before and after (um), output arrival of the new driver less the pin's clock arrival before (ps, TT)"
foreach move $moves {
    puts $out [join $move " "]
}
close $out
if {![llength $moves]} {
    puts "eco_clock: nothing to repair"
    exit 0
}
write_db $::env(CLOCK_OUTPUT)
puts "eco_clock: wrote $::env(CLOCK_OUTPUT)"
