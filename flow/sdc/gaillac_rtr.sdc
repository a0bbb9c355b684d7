# Gaillac-RTR constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Select the mode
# Sign-off names the mode. The flow names none, and then scan_en is left free so
# that placement and hold repair see the shift paths beside the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "gaillac_rtr.sdc: unknown mode '$mode'"
}

# Find the AXI clock gate
set axi_clock_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $axi_clock_gate] != 1} {
    error "gaillac_rtr.sdc: expected one ICG cell, found [llength $axi_clock_gate]"
}
set axi_clock_pin [get_pins -of_objects $axi_clock_gate -filter "direction == output"]

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
}

# AXI4-Lite clock
# In func the gate passes every second pulse of clk, so axi_clk rises on edges 1, 5, 9
# of clk and falls on edges 2, 6, 10. In shift scan_en holds the gate open, so axi_clk
# is clk itself behind the gate. It is still named, because the timer passes no edge
# through a gate whose test enable is held at 1 and would leave the AXI flops unclocked.
if {$mode eq "shift"} {
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $axi_clock_pin
} else {
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_clock_pin
}

# Uncertainty and derates
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has a typical view only, so it gets twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test mode
# In func the gate and the flops see scan_en low, in shift high.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Scan enable in the flow
# scan_en is low in functional operation and changes only while the clock runs
# at the shift period, ten functional periods, so the flow gives its paths ten
# cycles. Timed in one, its 23,000-sink buffer tree would pull placement and
# repair away from the functional paths. The cycles are counted in clk, the
# clock of the port's budget: counted at the capture clock, they would give the
# AXI registers 20 ns of setup and a hold check 18 ns late.
if {$mode eq "flow"} {
    set_multicycle_path -setup -start 10 -from [get_ports scan_en]
    set_multicycle_path -hold -start 9 -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set link_inputs [get_ports -filter "direction == input" {rx* tx*}]
set link_outputs [get_ports -filter "direction == output" {rx* tx*}]
set vault_inputs [get_ports -filter "direction == input" vault_*]
set vault_outputs [get_ports -filter "direction == output" vault_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set reset_inputs [get_ports rst_n]
set control_inputs [get_ports clk_div_en]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# Every port while scan shifts
if {$mode eq "shift"} {
    set outside [at_mean_arrival clk]
    set inputs [concat $link_inputs $vault_inputs $axi_inputs $reset_inputs $control_inputs $scan_inputs]
    set outputs [concat $link_outputs $vault_outputs $axi_outputs $scan_outputs]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
} else {
    # Link ports
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 400 $link_inputs
    set_input_delay {*}$outside -min 0 $link_inputs
    set_output_delay {*}$outside -max 400 $link_outputs
    set_output_delay {*}$outside -min 0 $link_outputs

    # Vault port
    set_input_delay {*}$outside -max 550 $vault_inputs
    set_input_delay {*}$outside -min 0 $vault_inputs
    set_output_delay {*}$outside -max 550 $vault_outputs
    set_output_delay {*}$outside -min 0 $vault_outputs

    # Core reset
    # It comes from a register beside the south edge and holds vault_in_ready
    # low within the cycle.
    set_input_delay {*}$outside -max 150 $reset_inputs
    set_input_delay {*}$outside -min 0 $reset_inputs

    # Clock enable and scan ports
    set_input_delay {*}$outside -max 400 [concat $control_inputs $scan_inputs]
    set_input_delay {*}$outside -min 0 [concat $control_inputs $scan_inputs]
    set_output_delay {*}$outside -max 400 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs

    # AXI4-Lite port and its reset
    set outside [at_mean_arrival axi_clk]
    set_input_delay {*}$outside -max 900 $axi_inputs
    set_input_delay {*}$outside -min 0 $axi_inputs
    set_output_delay {*}$outside -max 900 $axi_outputs
    set_output_delay {*}$outside -min 0 $axi_outputs
}
