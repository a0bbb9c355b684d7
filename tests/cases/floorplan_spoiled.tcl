# Spoiled placement for the floorplan check

set block [ord::get_db_block]

# Turn a mirrored macro round
set macro [$block findInst {g_link\[0\].u_rx_port.u_sram_1.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0

# Move a receive pin to the north edge
set pin [lindex [[$block findBTerm {rx0_flit[0]}] getBPins] 0]
$pin setPlacementStatus PLACED
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] 100000 [expr {[[$block getDieArea] yMax] - 300}] 100024 [[$block getDieArea] yMax]

# Break one scan chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# Route signals on M9
set ::env(MAX_ROUTING_LAYER) M9

# Put a row into the routing gap below link 0
set below [[$block findInst {g_link\[0\].u_rx_port.u_sram_0.u_macro}] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block gap_row $site [$below xMin] [expr {[$below yMin] - 2700}] R0 HORIZONTAL 100 [$site getWidth]

# Double the core's height, which halves its utilization
set core [$block getCoreArea]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [$core dy]}]]
