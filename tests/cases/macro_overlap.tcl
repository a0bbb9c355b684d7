# Macro moved onto its neighbour

set macro [[ord::get_db_block] findInst {g_link\[0\].u_rx_port.u_sram_1.u_macro}]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[[$macro getBBox] xMin] - 4000}] [[$macro getBBox] yMin]
$macro setPlacementStatus LOCKED
