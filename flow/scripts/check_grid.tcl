# Power grid check

# Judge only fixed instances until the cells are placed
set block [ord::get_db_block]
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
set options [expr {$placed ? {} : {-floorplanning}}]

# Stop the flow on a supply that misses a pin or a shape
global_connect
foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$options]} {
        utl::error FLW 941 "$net has unconnected supply pins or grid shapes"
    }
}
puts "Supplies VDD and VSS reach every [expr {$placed ? {pin} : {fixed pin}}]"
