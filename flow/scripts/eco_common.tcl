# ECO session procedures

# Signal nets with two pins or more and no wire
proc eco_unwired_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc eco_count_unwired {label} {
    set count [llength [eco_unwired_nets]]
    puts "eco: $count signal nets without wires $label"
    return $count
}

# Master, place and orientation of every instance
proc eco_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

# Legalize only what the repair changed
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move and the other wires stay valid.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Take the wires off every net of a changed instance
# A resized cell (its pins change shape) and a moved cell (its pins move)
# leave wires that end off their pins, and the detailed router then stops on
# them. The nets that the repair splits or creates have lost their wires
# already, while the repair runs under the incremental global route, so they
# are counted apart.
proc eco_unroute {before} {
    set block [ord::get_db_block]
    set new 0
    set resized 0
    set moved 0
    set masters [dict create]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name]} {
            incr new
            dict incr masters [lindex $now 0]
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
            incr resized
        } elseif {[dict get $before $name] ne $now} {
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set unwired 0
    set destroyed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unwired
        } else {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: $new new, $resized resized and $moved moved instances on [dict size $nets] nets,\
        $unwired of them already without wires, wires taken off $destroyed"
    dict for {master count} $masters {
        puts "eco: added $count $master"
    }
    return [expr {$new + $resized + $moved}]
}

# Write the unrouted nets' names for the SPEF filter
proc eco_write_unrouted {file_name} {
    set channel [open $file_name w]
    foreach net [eco_unwired_nets] {
        puts $channel [$net getName]
    }
    close $channel
}

# Estimate every net from the global route, keeping missed nets out of repair
# On a routed block the incremental global route can miss a pin that the
# detailed route reached (run d4's second round, net _000300_), and
# repair_design then stops with RSZ-0074 on that net. Such a net keeps its
# wires and extracted parasitics, and the repair leaves it alone.
set ::eco_missed_nets {}
proc eco_estimate {caller} {
    utl::teeStringBegin
    estimate_parasitics -global_routing
    set text [utl::teeStringEnd]
    set block [ord::get_db_block]
    foreach {line name} [regexp -all -inline -line {EST-0026\] Missing route to pin \S+ in net (\S+)\.$} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $::eco_missed_nets $name] >= 0} {
            continue
        }
        $net setDoNotTouch 1
        lappend ::eco_missed_nets $name
    }
    puts "$caller: [llength $::eco_missed_nets] nets that the global route misses kept out of the repair: $::eco_missed_nets"
}

# Run a repair, keeping out each net that it finds the global route missing
# The estimate does not report every such net: on run p15's second round
# repair_design stopped with RSZ-0074 on _115728_, which no EST-0026 named.
# The net is kept out as above and the repair runs again. A cell whose pins
# sit on kept nets is kept as well when the repair stops on it with ODB-0372,
# which repair_timing's pin swap met there on _166824_.
set ::eco_kept_cells {}
proc eco_repair {caller args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 $args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {[regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $text -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL" || [lsearch -exact $::eco_missed_nets [$net getName]] >= 0} {
                error "$caller: RSZ-0074 again on net $name, which is already kept out or not found"
            }
            $net setDoNotTouch 1
            lappend ::eco_missed_nets [$net getName]
            puts "$caller: [lindex $args 0] stopped with RSZ-0074 on net [$net getName], kept out of the repair and run again"
        } elseif {[regexp {ODB-0372\] Attempt to disconnect iterm (\S+)/[^/ ]+ of dont_touch net} $text -> name]} {
            set cell [$block findInst $name]
            if {$cell eq "NULL"} {
                set cell [$block findInst [string map {\\ {}} $name]]
            }
            if {$cell eq "NULL" || [lsearch -exact $::eco_kept_cells [$cell getName]] >= 0} {
                error "$caller: ODB-0372 again on cell $name, which is already kept or not found"
            }
            $cell setDoNotTouch 1
            lappend ::eco_kept_cells [$cell getName]
            puts "$caller: [lindex $args 0] stopped with ODB-0372 on cell [$cell getName], kept out of the repair and run again"
        } else {
            error $message
        }
    }
    error "$caller: [lindex $args 0] stopped twenty times"
}

# Route the changed nets globally and save the session's database
# On run p9 the second session's incremental route stopped with GRT-0116,
# counting the detailed routes around 34 changed nets as overflow, so the
# route is let through congestion; the detailed router resolves that, and its
# own checks judge the result.
proc eco_save {caller before} {
    set block [ord::get_db_block]
    foreach name $::eco_missed_nets {
        [$block findNet $name] setDoNotTouch 0
    }
    foreach name $::eco_kept_cells {
        [$block findInst $name] setDoNotTouch 0
    }
    if {[eco_unroute $before] == 0} {
        puts "$caller: the repair changed nothing"
    }
    global_route -end_incremental -allow_congestion
    eco_count_unwired "to route in detail"
    write_db $::env(ECO_DESIGN)
    eco_write_unrouted $::env(ECO_DESIGN).unrouted
    puts "$caller: wrote $::env(ECO_DESIGN)"
}
