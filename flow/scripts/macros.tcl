# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the buffer macros
# Link k owns row k (rx0 north). Macro m holds word bits 64m+63:64m, A to E west to east.
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeregfile_128x64"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_link\\?\[(\d+)\\?\][./]u_rx_port[./]u_sram_(\d+)[./]u_macro$} $name -> link column]} {
        utl::error FLW 901 "Macro $name is not in a receive port"
    }
    dict set macros $link $column $inst
}
foreach link {0 1 2 3} {
    foreach column {0 1 2 3 4} {
        if {![dict exists $macros $link $column]} {
            utl::error FLW 902 "No macro u_sram_$column in receive port $link"
        }
    }
}

# Lay out the macro band
# Mirrored pairs abut so each channel faces the pin edges of two macros.
set sample [dict get $macros 0 0]
set macro_width [expr {[[$sample getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sample getMaster] getHeight] / double($dbu)}]
set band_left [expr {$core_left + 20.0}]
set channel_width 16.74

# Centre the four rows and their routing gaps in the core
# Every macro origin stays on the M4 pitch, which puts the macro pins on tracks.
# Each gap carries the words that cross a row on M2 and M4, where a macro
# leaves only M6 for them; 10.8 um is a whole number of rows and M4 tracks.
set gap 10.8
set pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
set band_height [expr {4 * $macro_height + 3 * $gap}]
if {$band_height > $core_top - $core_bottom} {
    utl::error FLW 903 "Core too low for four macro rows and three routing gaps of $gap um"
}
set top_row [expr {floor(($core_top + $core_bottom + $band_height) / 2.0 / $pitch) * $pitch - $macro_height}]

# Columns A to E
set column_x [list \
    $band_left \
    [expr {$band_left + $macro_width}] \
    [expr {$band_left + 2 * $macro_width + $channel_width}] \
    [expr {$band_left + 3 * $macro_width + $channel_width}] \
    [expr {$band_left + 4 * $macro_width + 2 * $channel_width}]]
set column_orientation {R0 MY R0 MY R0}
set band_right [expr {[lindex $column_x 4] + $macro_width}]

# Place the macros
dict for {link row} $macros {
    set y [expr {round(($top_row - $link * ($macro_height + $gap)) / $pitch) * $pitch}]
    dict for {column inst} $row {
        place_macro -macro_name [$inst getName] \
            -location [list [lindex $column_x $column] $y] \
            -orientation [lindex $column_orientation $column]
        $inst setPlacementStatus LOCKED
    }
}

# Keep the routing gaps free of cells
# The rows that reach into a gap lose their part inside the macro band. A
# placement blockage would leave the channels' end caps half inside it.
set band_left_dbu [expr {round($band_left * $dbu)}]
set band_right_dbu [expr {round($band_right * $dbu)}]
foreach link {0 1 2} {
    set gap_top [[[dict get $macros $link 0] getBBox] yMin]
    set gap_bottom [[[dict get $macros [expr {$link + 1}] 0] getBBox] yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $gap_bottom || [$box yMin] >= $gap_top
                || [$box xMax] <= $band_left_dbu || [$box xMin] >= $band_right_dbu} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set site_width [$site getWidth]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($band_left_dbu - $left) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient $direction $west_sites $site_width
        }
        set east_start [expr {$left + int(ceil(double($band_right_dbu - $left) / $site_width)) * $site_width}]
        set east_sites [expr {($right - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient $direction $east_sites $site_width
        }
    }
}

puts "Macro band [format %.2f $band_left] to [format %.2f $band_right] um, routing gaps [format %.2f $gap] um"
