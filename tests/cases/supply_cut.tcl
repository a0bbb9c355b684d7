# Macro cut off from the ground grid

set block [ord::get_db_block]
set macro [$block findInst {g_link\[1\].u_rx_port.u_sram_2.u_macro}]
set box [$macro getBBox]

# Remove the ground straps and vias over the macro
foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                && [$wire yMin] >= [$box yMin] - 1000 && [$wire yMax] <= [$box yMax] + 1000} {
            odb::dbSBox_destroy $wire
        }
    }
}
