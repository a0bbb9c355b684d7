# Macro clocked with its registers

# Move the first macro's clock pins onto the leaf net of a register that writes to it,
# so the macro no longer leads its registers.
set macro [lindex [get_cells -hierarchical -filter "is_memory == 1"] 0]
set register [lindex [get_fanin -to [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] \
    -flat -startpoints_only -only_cells] 0]
set leaf [get_nets -of_objects [get_pins -of_objects $register -filter "is_register_clock == 1"]]
foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $leaf]
}
puts "macro_clock_late: [get_full_name $macro] now takes its clock from [get_full_name $leaf]"
