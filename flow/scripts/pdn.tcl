# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Row rails on M1 and M2, a mesh of 1.6 um straps on M8 and M9, and the M9
# straps as the block's supply pins. VDD and VSS alternate every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7

# Land the rail stacks on narrow M7 straps
# A stack from a rail straight to M9 takes the strap's full width on M6 and M7
# at every rail, which closes M7 under each strap. A 0.16 um M7 strap under
# each M8 strap keeps the stacks small and costs about 4% of the M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.16 -pitch 10.8 -offset 2.7
# One V1 cut every 0.54 um along the rails. The default array fills the whole
# overlap, about 5 million cuts at this size, which the detailed router holds
# as obstacles (28.8 GB on a quarter-size trial); a rail carries one row's
# current, which a cut every 0.54 um passes with room.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}

# Feed the ground rails at both ends of each channel between macro columns
# The M7 straps stop at the macros' halos, so a channel between two macro
# columns (16.7 um wide) keeps one or two straps of each net at the 10.8 um
# pitch. In run p4 each channel held two VDD straps and one VSS strap, and
# the VSS drop there reached 25.2 mV (3.6%) against 14 mV for VDD: each
# ground rail segment was fed at one point and carried its row's current up
# to 9 um along an 18 nm rail. One more VSS strap near each end of a channel,
# where the nearest VSS strap is over 3 um away, feeds those segments from
# both sides. The positions follow the macros that macros.tcl placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set halo 0.5
set macro_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        lappend macro_spans [list [expr {[$box xMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}]]
    }
}
set columns {}
foreach span [lsort -real -index 0 -unique $macro_spans] {
    if {[llength $columns] && [lindex $span 0] <= [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], [lindex $span 1])}]
    } else {
        lappend columns $span
    }
}
proc strap_x {core_left net k} {
    set first [expr {$net eq "VSS" ? 2.7 : 8.1}]
    expr {$core_left + $first + 10.8 * $k}
}
# Whether a strap of the net lies within distance of x, between low and high
proc near_strap {core_left net x distance low high} {
    set k [expr {round(($x - [strap_x $core_left $net 0]) / 10.8)}]
    foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        set strap [strap_x $core_left $net $j]
        if {abs($strap - $x) < $distance && $strap > $low && $strap < $high} {
            return 1
        }
    }
    return 0
}
set added 0
for {set i 0} {$i + 1 < [llength $columns]} {incr i} {
    set left [lindex $columns $i 1]
    set right [lindex $columns [expr {$i + 1}] 0]
    foreach x [list [expr {$left + 0.8}] [expr {$right - 0.8}]] {
        if {[near_strap $core_left VSS $x 3.0 $left $right]} {
            continue
        }
        # Keep clear of the VDD straps' via stacks
        while {[near_strap $core_left VDD $x 0.6 -1e9 1e9]} {
            set x [expr {$x < ($left + $right) / 2.0 ? $x + 0.3 : $x - 0.3}]
        }
        set x [expr {round(($x - $core_left) * 100) / 100.0}]
        add_pdn_stripe -grid core -layer M7 -width 0.16 -nets VSS -offset $x \
            -pitch 10.8 -number_of_straps 1
        puts "pdn: VSS strap on M7 at [format %.2f [expr {$x + $core_left}]] um, in the channel from [format %.2f $left] to [format %.2f $right] um"
        incr added
    }
}
if {$added == 0} {
    error "pdn: no channel between macro columns got a VSS strap"
}

# Join the mesh
# Cut pitches of 0.08 um on V6 and V7 and 0.114 um on V8 keep the via arrays
# within the deck's cut spacing.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros' supply pins are M4 bars across their full width. M5 straps over
# each macro cross them and rise to the M8 straps, which pass over every macro
# at least three times a net.
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
# Each stack from M5 to M8 is held to four rows and columns of cuts. A full
# array spans the M8 strap's 1.6 um, and its M6 pads then break the deck's
# 0.64 um maximum width of M6 (M6.W.2, seen on run p4).
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4 -max_columns 4
