# Clock tree preparation

# Remove the tie cells that the scan stitch left driving nothing
source [file join [file dirname [info script]] remove_dangling_ties.tcl]

# Estimate clock wires as M5
# The platform's clock wire estimate of 51 ohm/um fits no layer that the clock
# uses. M5, in the middle of the clock's M4 to M7, has 19.
set_wire_rc -clock -layer M5

# Take the AXI clock gate off the clock net
# The tree builder would put the gate on the macros' tree and leave the AXI
# registers about 200 ps ahead of the clk registers. The gate is hung on the
# register tree once that is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach pin [get_pins -of_objects $gates -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne $clock_net} {
        utl::error FLW 941 "[get_full_name $pin] is not on the clk net"
    }
    $iterm disconnect
    puts "cts: took [get_full_name $pin] off the clk net"
}

# Give the tree builder the gated clock's net too
# With -clk_nets the builder makes a tree only for the nets listed. Left
# out, the gate drove its 82 registers through one net, whose clock arrivals
# at SS ran from 461 to 602 ps.
set tree_args $::env(CTS_ARGS)
set index [expr {[lsearch -exact $tree_args -clk_nets] + 1}]
foreach pin [get_pins -of_objects $gates -filter "direction == output"] {
    lset tree_args $index [concat [lindex $tree_args $index] [[[sta::sta_to_db_pin $pin] getNet] getName]]
}
set ::env(CTS_ARGS) $tree_args

# Return a point moved east of any macro that covers it
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set moved 1
    while {$moved} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set x [expr {[$box xMax] + 2 * [$block getDbUnitsPerMicron]}]
                set moved 1
            }
        }
    }
    return [list $x $y]
}

# Build a line of BUFx24 from a net to a point and move some pins onto its end
# The line runs north or south from its start to the point's height, then
# along the row, with a buffer at the start, one at the end and one about
# every 120 um between. On M5, 120 um of wire takes about as long as a buffer,
# so closer repeaters would only add stages. Returns the buffer count.
proc build_line {name upstream from to end_net iterms} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {1 + max(1, round(double($length) / (120 * $dbu)))}]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / ($count - 1)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        lassign [clear_of_macros $x $y] x y
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set downstream [odb::dbNet_create $block [expr {$index == $count - 1 ? $end_net : "${name}_${index}_net"}]]
        $downstream setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $downstream
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set upstream $downstream
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $upstream
    }
    puts [format "cts: %s of %d BUFx24 over %.0f um to (%.1f, %.1f) um drives %d pins" $name $count \
        [expr {double($length) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $iterms]]
}

# Split the clock pins into macros and registers, and find their centres
set macro_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
foreach group {macro register} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [set ${group}_pins] {
        if {$group eq "macro"} {
            lassign [$iterm getAvgXY] found x y
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [set ${group}_pins]]
    set ${group}_centre [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Start both lines at the clock pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_point [list [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}] \
    [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]]

# Build the register trunk
# The trunk runs from the south clock pin to the centre of the registers,
# where the tree builder starts from clock_root. Every register path shares
# the trunk, so its derate comes back as common path.
build_line clock_trunk $clock_net $pin_point $register_centre clock_root $register_pins

# Build the macro spur
# The 40 macro clock pins (25 fF each) get a line of their own to their
# centre. From clock_macro a BUFx24 at the middle of each macro row drives one
# BUFx12 beside each macro's two clock pins. With five stages to the
# register tree's nine or so, the macros are clocked ahead of their
# registers, as the specification asks, and clock_branches.tcl trims the lead.
build_line clock_macro_spur $clock_net $pin_point $macro_centre clock_macro {}
set rows [dict create]
foreach iterm $macro_pins {
    set box [[$iterm getInst] getBBox]
    set row ""
    dict for {key members} $rows {
        lassign $key low high
        if {[$box yMin] < $high && [$box yMax] > $low} {
            set row $key
        }
    }
    if {$row eq ""} {
        set row [list [$box yMin] [$box yMax]]
    }
    dict lappend rows $row $iterm
}
set row_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_macro [$block findNet clock_macro]
set row_index 0
dict for {key members} $rows {
    set sum_x 0.0
    set sum_y 0.0
    set macros [dict create]
    foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        dict lappend macros [[$iterm getInst] getName] $iterm
    }
    set row_x [expr {round($sum_x / [llength $members])}]
    set row_y [expr {round($sum_y / [llength $members])}]
    lassign [clear_of_macros $row_x $row_y] row_x row_y
    set driver [odb::dbInst_create $block $row_master clock_macro_row_$row_index]
    set row_net [odb::dbNet_create $block clock_macro_row_${row_index}_net]
    $row_net setSigType CLOCK
    [$driver findITerm A] connect $clock_macro
    [$driver findITerm Y] connect $row_net
    $driver setLocation $row_x $row_y
    $driver setPlacementStatus PLACED

    # Put a tap beside each macro's clock pins, on their outer side
    dict for {macro pins} $macros {
        lassign [[lindex $pins 0] getAvgXY] found x y
        set box [[[lindex $pins 0] getInst] getBBox]
        set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? $x - 2 * $dbu : $x + 2 * $dbu}]
        set tap_name [regsub -all {[^A-Za-z0-9]+} $macro _]_clock_tap
        set tap [odb::dbInst_create $block $tap_master $tap_name]
        set tap_net [odb::dbNet_create $block ${tap_name}_net]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $row_net
        [$tap findITerm Y] connect $tap_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $tap_net
        }
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
    }
    puts "cts: macro row $row_index drives [dict size $macros] macro taps"
    incr row_index
}
