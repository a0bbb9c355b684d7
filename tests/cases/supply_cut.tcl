# Macro supply pin left off the grid

set macro [[ord::get_db_block] findInst {g_link\[1\].u_rx_port.u_sram_2.u_macro}]
[$macro findITerm VSS] disconnect
