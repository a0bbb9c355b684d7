# Hand-off timing model

source [file join [file dirname [info script]] views_corner.tcl]

# Leave the input driver out
# write_timing_model counts the driving cell of set_driving_cell into every arc
# (about 25 ps on clk), and the parent times its own driver again. OpenSTA has
# no command that removes a driving cell, so the SDC is read without it.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

# Time the AXI registers from clk
# write_timing_model writes arcs only against clocks that enter at a port, so
# it drops every AXI port arc timed against axi_clk, which is generated at the
# gate inside the block. For the model, axi_clk is made a clock of scan_en that
# stops at the port: the SDC's AXI port delays still find their clock, and clk
# passes the gate, so the AXI arcs are written against clk. scan_en is held at 0
# in func and has no arc of its own. A second clock on clk itself would take the
# clock tree arcs out of the model.
rename create_generated_clock views_create_generated_clock
proc create_generated_clock {args} {
    if {[lindex $args [lsearch -exact $args -name]+1] ne "axi_clk"} {
        error "views_liberty: unexpected generated clock: $args"
    }
    create_clock -name axi_clk -period 2000 [get_ports scan_en]
    set_sense -type clock -stop_propagation -clocks [get_clocks axi_clk] [get_ports scan_en]
}

# Constrain the block as after the tree
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
rename create_generated_clock {}
rename views_create_generated_clock create_generated_clock

# Write the model
set library gaillac_rtr_[string tolower $corner]
puts "views: writing $library"
write_timing_model -library_name $library -cell_name gaillac_rtr $::env(VIEWS_FILE)
