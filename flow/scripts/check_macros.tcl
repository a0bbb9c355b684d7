# Macro legality check

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]

    # Stop the flow on a macro that is loose, off the grid or outside the core
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        utl::error FLW 951 "Macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 952 "Macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 953 "Macro $name leaves the core"
    }

    # Stop the flow on overlapping macros
    foreach other $boxes {
        lassign $other other_name left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            utl::error FLW 954 "Macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "All $count macros are fixed, on the grid, inside the core and apart"
