# Pin order table

set design $::env(VIEWS_DESIGN)
puts "pin_table: reading $design"
read_db $design
set block [ord::get_db_block]

# Apply a bad case on the database
if {[info exists ::env(PIN_TABLE_CASE)]} {
    puts "pin_table: applying [file tail $::env(PIN_TABLE_CASE)]"
    source $::env(PIN_TABLE_CASE)
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find each signal pin's edge, layer and centre
# A pin must have exactly one shape, and that shape must touch exactly one
# edge of the die, or its place along an edge is not defined.
set failures 0
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set boxes {}
    foreach pin [$term getBPins] {
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        puts "pin_table: FAIL $name has [llength $boxes] shapes"
        incr failures
        continue
    }
    set box [lindex $boxes 0]
    set edges {}
    if {[$box xMin] == [$die xMin]} {
        lappend edges west
    }
    if {[$box xMax] == [$die xMax]} {
        lappend edges east
    }
    if {[$box yMax] == [$die yMax]} {
        lappend edges north
    }
    if {[$box yMin] == [$die yMin]} {
        lappend edges south
    }
    if {[llength $edges] != 1} {
        puts "pin_table: FAIL $name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
        incr failures
        continue
    }
    set edge [lindex $edges 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    # Walk west and east from north to south, north and south from west to east
    set along [expr {$edge in {west east} ? -$y : $x}]
    set direction [string map {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
    lappend rows [list $edge $along $name $direction [[$box getTechLayer] getName] $x $y]
}
if {$failures} {
    error "pin_table: FAIL $failures pins without a single place on one edge"
}

# Number the pins along each edge
# Two pins at one place along an edge are taken by layer and then by name,
# so that the table repeats from run to run.
set table {}
set counts {}
foreach edge {west north east south} {
    set on_edge [lsearch -all -inline -exact -index 0 $rows $edge]
    set on_edge [lsort -dictionary -index 2 $on_edge]
    set on_edge [lsort -index 4 $on_edge]
    set on_edge [lsort -real -index 1 $on_edge]
    set order 0
    foreach row $on_edge {
        lassign $row edge along name direction layer x y
        lappend table [list $name $direction $edge $layer [format %.4f $x] [format %.4f $y] [incr order]]
    }
    dict set counts $edge $order
}
puts "pin_table: [llength $table] signal pins, [join [lmap edge {west north east south} {string cat $edge " " [dict get $counts $edge]}] {, }]"

# Write the table
set columns {pin direction edge layer x_um y_um order}
set stream [open $::env(VIEWS_FILE) w]
puts $stream [join $columns ,]
foreach row $table {
    puts $stream [join $row ,]
}
close $stream
puts "pin_table: wrote [file tail $::env(VIEWS_FILE)]"

# Write counts with thousands separators, as the documents do
proc with_commas {count} {
    regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

# Write the document form
if {[info exists ::env(PIN_TABLE_DOC)] && $::env(PIN_TABLE_DOC) ne ""} {
    set stream [open $::env(PIN_TABLE_DOC) w]
    set title "Gaillac-RTR pin order"
    puts $stream $title
    puts $stream [string repeat = [string length $title]]
    puts $stream ""
    puts $stream "This document is generated. ``flow/scripts/pin_table.tcl`` wrote it"
    puts $stream "through ``make pin-table`` from ``$design``"
    puts $stream [format "(die %.2f x %.2f um, %s signal pins). Edit the pin script, not this" $die_width $die_height [with_commas [llength $table]]]
    puts $stream "file, and generate it again. ``make pin-table-check`` compares the tables"
    puts $stream "below with those of a database and fails when any row differs."
    puts $stream ""
    puts $stream "The revision drop keeps these pins, because its sign-off configuration"
    puts $stream "holds its pins, their order and the outline to the base's final database."
    puts $stream "One table therefore serves both revisions, and the check runs on either"
    puts $stream "revision's database."

    # Say when the table comes from an earlier stage than the final one
    set stage [file rootname [file tail $design]]
    if {$stage ne "6_final"} {
        puts $stream ""
        puts $stream "The database is the stage ``$stage``, not the final one. The pin script"
        puts $stream "places every pin at the floorplan and no later stage of the flow moves"
        puts $stream "one, so the final database must give the same table. Generate the table"
        puts $stream "again from the final database once it exists."
    }
    puts $stream ""
    puts $stream "Edges"
    puts $stream "-----"
    puts $stream ""
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream "   :widths: 14 14 22 14 36"
    puts $stream ""
    puts $stream "   * - Edge"
    puts $stream "     - Pins"
    puts $stream "     - Layers"
    puts $stream "     - Order 1"
    puts $stream "     - Walked"
    foreach edge {west north east south} walk {
        {north to south} {west to east} {north to south} {west to east}
    } {
        set on_edge [lsearch -all -inline -exact -index 2 $table $edge]
        set layers [lsort -unique [lmap row $on_edge {lindex $row 3}]]
        puts $stream "   * - $edge"
        puts $stream "     - [with_commas [llength $on_edge]]"
        puts $stream "     - [join $layers {, }]"
        puts $stream "     - ``[lindex $on_edge 0 0]``"
        puts $stream "     - $walk"
    }
    puts $stream ""
    puts $stream "Pins"
    puts $stream "----"
    puts $stream ""
    puts $stream "Positions are the centres of the pin shapes, in um from the die's lower"
    puts $stream "left corner."
    puts $stream ""
    puts $stream ".. csv-table::"
    puts $stream "   :header: [join $columns {, }]"
    puts $stream ""
    foreach row $table {
        puts $stream "   [join $row {, }]"
    }
    close $stream
    puts "pin_table: wrote [file tail $::env(PIN_TABLE_DOC)]"
}
