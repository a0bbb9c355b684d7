# One transmit pin moved along its edge

set block [ord::get_db_block]
set term [$block findBTerm tx2_valid]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set xMin [$box xMin]
set yMin [$box yMin]
set xMax [$box xMax]
set yMax [$box yMax]

# Move the pin 2.88 um south, twenty pin pitches, keeping its layer and edge
set shift [expr {round(2.88 * [$block getDbUnitsPerMicron])}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $xMin [expr {$yMin - $shift}] $xMax [expr {$yMax - $shift}]
$pin setPlacementStatus PLACED
puts "pin_table: case pin_moved moved tx2_valid 2.88 um south on [$layer getName]"
