# Path geometry report

# Load one corner of a saved stage: a routed one with its extracted
# parasitics and propagated clocks when GEOMETRY_SPEF names them, a placed
# one with placement parasitics and ideal clocks otherwise
source [file join [file dirname [info script]] axi_common.tcl]
set corner $::env(STAGE_CORNER)
axi_read_corner $corner report_path_geometry
read_db $::env(STAGE_DESIGN)
set spef [expr {[info exists ::env(GEOMETRY_SPEF)] ? $::env(GEOMETRY_SPEF) : ""}]
if {$spef ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics placement
}
set path_count [expr {[info exists ::env(GEOMETRY_PATHS)] ? $::env(GEOMETRY_PATHS) : 20}]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "report_path_geometry: [file tail $::env(STAGE_DESIGN)], mode $::env(MODE), corner $corner, $parasitics parasitics"

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Count the logic loads behind a net's buffer tree
proc tree_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr loads [tree_loads [$output getNet]]
                }
            }
        } else {
            incr loads
        }
    }
    return $loads
}

# Sum the routed segments of a net; a via keeps the current point
proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} {
                incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        }
    }
    expr {$length / $::micron}
}

proc net_span {net} {
    set box [$net getTermBBox]
    expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $::micron}
}

# Walk a path stage by stage
# A stage is a driving pin, its net and the arrival at the next driving pin.
# Delay is split into logic cells, repeaters inside the buffer tree of a net
# with more than two logic loads (fanout), other repeaters (distance) and
# wire. The path's objects are read before the next search frees them.
proc report_path {label end} {
    set points [get_property $end points]
    set pins [lmap point $points {get_property $point pin}]
    set start_inst [lindex [sta::sta_to_db_pin [lindex $pins 0]] 0]
    set end_inst [lindex [sta::sta_to_db_pin [lindex $pins end]] 0]
    puts ""
    puts [format "%s: slack %.1f ps, %s -> %s" $label [get_property $end slack] \
        [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
    if {$start_inst ni {NULL {}} && $end_inst ni {NULL {}}} {
        lassign [centre [$start_inst getInst]] x0 y0
        lassign [centre [$end_inst getInst]] x1 y1
        puts [format "  launch at (%.1f, %.1f) um, capture at (%.1f, %.1f) um, Manhattan distance %.1f um" \
            $x0 $y0 $x1 $y1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }

    set split [dict create logic 0.0 fanout 0.0 distance 0.0 wire 0.0 register 0.0]
    set levels 0
    set repeaters 0
    set previous_tree 1
    set wire_step 0.0
    set wire_total 0.0
    set first_arrival ""
    puts "  stage    cell                        fanout  tree  span_um  wire_um  cell_ps  wire_ps"
    for {set i 0} {$i < [llength $pins]} {incr i} {
        set arrival [get_property [lindex $points $i] arrival]
        set iterm [lindex [sta::sta_to_db_pin [lindex $pins $i]] 0]
        if {$iterm in {NULL {}}} {
            continue
        }
        set inst [$iterm getInst]
        if {$first_arrival eq ""} {
            set first_arrival $arrival
            set previous_arrival $arrival
            if {![$iterm isOutputSignal]} {
                continue
            }
        }
        if {![$iterm isOutputSignal]} {
            set wire_step [expr {$arrival - $previous_arrival}]
            dict set split wire [expr {[dict get $split wire] + $wire_step}]
            set previous_arrival $arrival
            continue
        }
        set net [$iterm getNet]
        set cell_step [expr {$arrival - $previous_arrival}]
        if {[[$inst getMaster] isSequential]} {
            set kind register
        } elseif {[is_repeater $inst]} {
            incr repeaters
            set kind [expr {$previous_tree > 2 ? "fanout" : "distance"}]
        } else {
            incr levels
            set kind logic
        }
        dict set split $kind [expr {[dict get $split $kind] + $cell_step}]
        set length [net_length $net]
        set wire_total [expr {$wire_total + $length}]
        set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set tree [tree_loads $net]
        puts [format "  %-8s %-27s %6d %5d %8.1f %8.1f %8.1f %8.1f" $kind [[$inst getMaster] getName] \
            $fanout $tree [net_span $net] $length $cell_step $wire_step]
        set previous_tree $tree
        set wire_step 0.0
        set previous_arrival $arrival
    }
    puts [format "  data path %.1f ps: logic %.1f ps in %d levels, repeaters in fanout trees %.1f ps, other repeaters %.1f ps (%d repeaters in all), wire %.1f ps; %.1f um of routed wire" \
        [expr {$previous_arrival - $first_arrival}] [dict get $split logic] $levels [dict get $split fanout] \
        [dict get $split distance] $repeaters [dict get $split wire] $wire_total]
    return $split
}

# Report the worst paths of every group
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 [expr {$path_count - 1}]]
set totals [dict create logic 0.0 fanout 0.0 distance 0.0 wire 0.0 register 0.0]
set index 0
foreach entry $ends {
    incr index
    set split [report_path "path $index" [lindex $entry 1]]
    foreach key [dict keys $totals] {
        dict set totals $key [expr {[dict get $totals $key] + [dict get $split $key]}]
    }
}
puts ""
puts [format "report_path_geometry: %d paths, logic %.0f ps, repeaters in fanout trees %.0f ps, other repeaters %.0f ps, wire %.0f ps, clock to output %.0f ps" \
    [llength $ends] [dict get $totals logic] [dict get $totals fanout] [dict get $totals distance] \
    [dict get $totals wire] [dict get $totals register]]

# Report the allocation loop: from a credit flag to a credit flag, and the
# worst path between any two allocator registers
set allocator_flops {}
foreach register [all_registers -cells] {
    if {[string match u_switch_allocator.* [get_full_name $register]]} {
        lappend allocator_flops $register
    }
}
if {![llength $allocator_flops]} {
    puts "report_path_geometry: FAIL, no allocator register found"
    exit 1
}
set loop_flags [get_cells -quiet {u_switch_allocator.link_ready*}]
set loop_ends {}
if {[llength $loop_flags]} {
    set loop_ends [find_timing_paths -path_delay max -from $loop_flags -to $loop_flags -group_path_count 1 -endpoint_path_count 1]
}
if {[llength $loop_ends]} {
    report_path "loop, link_ready to link_ready" [lindex $loop_ends 0]
} else {
    puts ""
    puts "loop, link_ready to link_ready: no timing path"
}
set loop_ends [find_timing_paths -path_delay max -from $allocator_flops -to $allocator_flops -group_path_count 1 -endpoint_path_count 1]
report_path "loop, allocator register to allocator register" [lindex $loop_ends 0]
