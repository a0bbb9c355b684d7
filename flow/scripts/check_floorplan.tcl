# Floorplan and scan check

read_db $::env(FLOW_DESIGN)
if {[info exists ::env(FLOW_CASE)]} {
    puts "check_floorplan: applying [file tail $::env(FLOW_CASE)]"
    source $::env(FLOW_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

# Report one item
proc verdict {item problems detail} {
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] {
            puts "check_floorplan: FAIL $item: $problem"
        }
        if {[llength $problems] > 10} {
            puts "check_floorplan: FAIL $item: [expr {[llength $problems] - 10}] more"
        }
        incr ::failures
    } else {
        puts "check_floorplan: PASS $item: $detail"
    }
}

# Tell a port from an instance pin
proc is_port {object} {
    return [string match *dbBTerm $object]
}

# Follow a net back through buffers and inverters to its driver
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return [lindex [$net getBTerms] 0]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Routing layers
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
set top_level [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict layers $problems "signals on M1 to M7"

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The 44% target holds on the final routed database. The clock tree, its
# hold buffers and the repairs after placement added 5.8% to run p7's area,
# 2.4 points of this core, and the later revision adds about 8% of logic, so
# a placed design is held to 40 to 47%.
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set problems {}
if {$utilization < 40.0 || $utilization > 47.0} {
    lappend problems [format "%.1f%%, outside 40 to 47%% at placement" $utilization]
}
verdict utilization $problems [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

# Macro rows and orientation
# Link k owns row k from the north; columns A to E run west to east as R0 MY R0 MY R0.
set problems {}
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    if {![regexp {g_link\\?\[(\d+)\\?\][./]u_rx_port[./]u_sram_(\d+)[./]u_macro$} [$inst getName] -> link column]} {
        lappend problems "[$inst getName] is not a receive port macro"
        continue
    }
    dict set macros $link $column $inst
}
set orientations {R0 MY R0 MY R0}
set missing 0
foreach link {0 1 2 3} {
    foreach column {0 1 2 3 4} {
        if {![dict exists $macros $link $column]} {
            lappend problems "u_sram_$column of link $link is missing"
            set missing 1
            continue
        }
        set inst [dict get $macros $link $column]
        set box [$inst getBBox]
        if {[$inst getOrient] ne [lindex $orientations $column]} {
            lappend problems "[$inst getName] is [$inst getOrient], not [lindex $orientations $column]"
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend problems "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] leaves the core"
        }
    }
}
if {!$missing} {
    set gaps {}
    set channels {}
    foreach link {0 1 2 3} {
        set row [dict get $macros $link]
        set boxes [lmap column {0 1 2 3 4} {[dict get $row $column] getBBox}]
        for {set column 1} {$column < 5} {incr column} {
            set space [expr {([[lindex $boxes $column] xMin] - [[lindex $boxes [expr {$column - 1}]] xMax]) / $dbu}]
            if {$column % 2} {
                if {$space != 0} {
                    lappend problems "link $link columns [expr {$column - 1}] and $column do not abut"
                }
            } elseif {$space < 15.0} {
                lappend problems "link $link channel before column $column is $space um"
            } else {
                lappend channels $space
            }
        }
        if {$link > 0} {
            set above [[dict get $macros [expr {$link - 1}] 0] getBBox]
            set gap [expr {([$above yMin] - [[lindex $boxes 0] yMax]) / $dbu}]
            if {$gap < 10.8} {
                lappend problems "routing gap above link $link is $gap um"
            }
            lappend gaps [list [[lindex $boxes 0] xMin] [[lindex $boxes 0] yMax] [[lindex $boxes 4] xMax] [$above yMin]]
        }
    }
}
verdict macros $problems "20 macros in 4 rows, R0 MY R0 MY R0, channels of at least 15 um, routing gaps of at least 10.8 um"

# Routing gaps and macro keep-outs
# No row may reach into a gap. Cells are judged too once they are legal; after
# global placement alone they may still straddle a gap's edge.
set problems {}
if {[info exists gaps]} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach gap $gaps {
            lassign $gap left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                lappend problems "row [$row getName] reaches into the routing gap at y [expr {$bottom / $dbu}] um"
            }
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set legal 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ([[$inst getBBox] yMin] - [$core yMin]) % $row_height} {
            set legal 0
            break
        }
    }
    if {$legal} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            foreach gap $gaps {
                lassign $gap left bottom right top
                if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                    lappend problems "[$inst getName] lies in the routing gap at y [expr {$bottom / $dbu}] um"
                }
            }
        }
        set judged "no row and no cell"
    } else {
        set judged "no row; cells are not legal yet and were not judged"
    }
    set detail "[llength $gaps] routing gaps of [format %.2f [expr {([lindex $gaps 0 3] - [lindex $gaps 0 1]) / $dbu}]] um hold $judged"
} else {
    lappend problems "macro rows not found"
}
verdict keep-outs $problems [expr {[info exists detail] ? $detail : ""}]

# Pin sides by interface
set problems {}
set band [expr {[$die dy] / 4.0}]
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -regexp -matchvar match -- $name {
        {^rx(\d)_} {set side west}
        {^tx(\d)_} {set side east}
        {^vault_} {set side north}
        default {set side south}
    }
    set on_edge [dict create west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] north [expr {[$box yMax] == [$die yMax]}] \
        south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $on_edge $side]} {
        lappend problems "$name is not on the $side edge"
    }
    set layers [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
    if {$layer ni $layers} {
        lappend problems "$name is on $layer"
    }
    if {$side in {west east}} {
        set link [lindex $match 1]
        set top [expr {[$die yMax] - $link * $band}]
        if {$y > $top || $y < $top - $band} {
            lappend problems "$name is outside the band of link $link"
        }
    }
}
verdict pins $problems "$port_count ports by interface: rx west, tx east, vault north, rest south"

# Scan chains
set problems {}
set chained [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        lappend problems "scan_out\[$chain\] is missing"
        continue
    }
    set length 0
    set driver [driver_through_buffers [$output getNet]]

    # Step through the gate that holds scan_out low outside shift
    if {$driver ne "NULL" && ![is_port $driver] && [string match AND2* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set enable [driver_through_buffers [[$gate findITerm B] getNet]]
        if {$enable eq "NULL" || ![is_port $enable] || [$enable getName] ne "scan_en"} {
            lappend problems "scan_out\[$chain\] gate [$gate getName] is not enabled by scan_en"
        }
        set driver [driver_through_buffers [[$gate findITerm A] getNet]]
    } else {
        lappend problems "scan_out\[$chain\] is not gated by scan_en"
    }
    while {1} {
        if {$driver eq "NULL"} {
            lappend problems "chain $chain is broken after $length flops"
            break
        }
        if {[is_port $driver]} {
            if {[$driver getName] ne "scan_in\[$chain\]"} {
                lappend problems "chain $chain starts at [$driver getName]"
            }
            break
        }
        set inst [$driver getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
            lappend problems "chain $chain reaches [$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        if {[dict exists $chained [$inst getName]]} {
            lappend problems "[$inst getName] is on two chains"
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set driver [driver_through_buffers [[$inst findITerm SI] getNet]]
    }
    lappend lengths $length
}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flop_count
    if {![dict exists $chained [$inst getName]]} {
        lappend problems "[$inst getName] is on no chain"
    }
    set enable [driver_through_buffers [[$inst findITerm SE] getNet]]
    if {$enable eq "NULL" || ![is_port $enable] || [$enable getName] ne "scan_en"} {
        lappend problems "[$inst getName] does not shift on scan_en"
    }
}
if {[llength $lengths] == 16 && $flop_count} {
    set mean [expr {$flop_count / 16.0}]
    foreach length $lengths {
        if {abs($length - $mean) > 0.1 * $mean + 1} {
            lappend problems "a chain of $length flops against a mean of $mean"
        }
    }
}
verdict chains $problems "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops cover all $flop_count scan flops"

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: every item passed"
