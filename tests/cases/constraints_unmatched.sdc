# Constraints naming a port that does not exist

source flow/sdc/gaillac_rtr.sdc

# Budget a port that the design lacks
set_input_delay -clock clk -max 400 [get_ports rx4_flit*]
