# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Spacing of neighbouring pins along an edge, which alternate between two layers
set pin_pitch 0.144

# Return the ports whose names match, by name and then from the highest bit down
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![regexp -- [string cat {^(} $pattern {)(?:\\?\[(\d+)\\?\])?$}] $name -> base bit]} {
            continue
        }
        if {$bit eq ""} {
            set bit 0
        }
        lappend found [list $name $base $bit]
    }
    if {![llength $found]} {
        utl::error FLW 911 "No port matches $pattern"
    }
    set found [lsort -index 1 [lsort -integer -decreasing -index 2 $found]]
    return [lmap entry $found {lindex $entry 0}]
}

# Spread names evenly over a stretch of an edge, as {name position} pairs
proc spread {names from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    set placed {}
    foreach name $names {
        lappend placed [list $name [expr {$from + ($index + 0.5) * $step}]]
        incr index
    }
    return $placed
}

# Legalize wanted positions along one edge and place the pins on tracks
proc place_edge {side wanted pin_pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set pin_length 0.3
    if {$side in {west east}} {
        set layers {M4 M6}
        set edge_length $die_height
    } else {
        set layers {M5 M7}
        set edge_length $die_width
    }

    # Keep order and spacing, then pull back from the far corner
    set wanted [lsort -real -index 1 $wanted]
    set count [llength $wanted]
    if {($count + 1) * $pin_pitch > $edge_length} {
        utl::error FLW 912 "$count pins do not fit on the $side edge"
    }
    set positions {}
    set previous [expr {$pin_pitch / 2.0}]
    foreach entry $wanted {
        set previous [expr {max([lindex $entry 1], $previous + $pin_pitch)}]
        lappend positions $previous
    }
    set limit [expr {$edge_length - $pin_pitch}]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set limit [expr {min([lindex $positions $index], $limit)}]
        lset positions $index $limit
        set limit [expr {$limit - $pin_pitch}]
    }

    # Place each pin on a track of its layer, alternating
    set index 0
    foreach entry $wanted position $positions {
        set layer [lindex $layers [expr {$index % 2}]]
        set track_layer [[[ord::get_db] getTech] findLayer $layer]
        set width [expr {[$track_layer getWidth] / double($dbu)}]
        set grid [$block findTrackGrid $track_layer]
        set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
        set origin [lindex $tracks 0]
        set step [expr {[lindex $tracks 1] - $origin}]
        set position [expr {($origin + round(($position * $dbu - $origin) / $step) * $step) / double($dbu)}]
        switch $side {
            west {
                set location [list [expr {$pin_length / 2.0}] $position]
                set size [list $pin_length $width]
            }
            east {
                set location [list [expr {$die_width - $pin_length / 2.0}] $position]
                set size [list $pin_length $width]
            }
            north {
                set location [list $position [expr {$die_height - $pin_length / 2.0}]]
                set size [list $width $pin_length]
            }
            south {
                set location [list $position [expr {$pin_length / 2.0}]]
                set size [list $width $pin_length]
            }
        }
        place_pin -pin_name [lindex $entry 0] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "Placed $count pins on the $side edge"
}

# Link pins
# Receive link k enters on the west edge and transmit link k leaves on the east edge,
# both beside macro row k (rx0 and tx0 north). A receive link's far-end ready
# sits beside its credits.
set band [expr {$die_height / 4.0}]
foreach side {west east} prefix {rx tx} signals {
    {credit far_ready valid head tail vc flit}
    {credit valid head tail vc flit}
} {
    set wanted {}
    foreach link {0 1 2 3} {
        set names {}
        foreach signal $signals {
            lappend names {*}[ports_matching "${prefix}${link}_${signal}"]
        }
        set top [expr {$die_height - $link * $band}]
        lappend wanted {*}[spread [lreverse $names] [expr {$top - $band}] $top]
    }
    place_edge $side $wanted $pin_pitch
}

# Vault pins
# The vault queues sit along the north edge of the centre, east of the macro band.
set names {}
foreach signal {in_ready in_valid in_class in_head in_tail in_flit out_flit out_tail out_head out_class out_valid out_ready} {
    lappend names {*}[ports_matching "vault_${signal}"]
}
place_edge north [spread $names [expr {0.42 * $die_width}] [expr {0.98 * $die_width}]] $pin_pitch

# South pins
# Scan chain i runs in the i-th sixteenth of the die from west to east, so its
# pins sit under that stripe. Clock, resets and AXI sit in the middle.
set wanted {}
set scan_inputs [lreverse [ports_matching scan_in]]
set scan_outputs [lreverse [ports_matching scan_out]]
foreach scan_input $scan_inputs scan_output $scan_outputs {
    set chain [llength $wanted]
    set centre [expr {($chain / 2 + 0.5) * $die_width / [llength $scan_inputs]}]
    lappend wanted [list $scan_input [expr {$centre - $pin_pitch}]]
    lappend wanted [list $scan_output [expr {$centre + $pin_pitch}]]
}
set names {}
foreach signal {axi_aw[a-z]* axi_w[a-z]* axi_b[a-z]* axi_rst_n clk_div_en rst_n clk scan_en axi_ar[a-z]* axi_r(?:data|resp|valid|ready)} {
    lappend names {*}[ports_matching $signal]
}
set middle [expr {$die_width / 2.0}]
set half_span [expr {[llength $names] * $pin_pitch * 0.75}]
lappend wanted {*}[spread $names [expr {$middle - $half_span}] [expr {$middle + $half_span}]]
place_edge south $wanted $pin_pitch

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 913 "Port [$bterm getName] has no pin"
    }
}
