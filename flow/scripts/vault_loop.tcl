# Vault ready loop

# The vault decides each offer from a registered copy of vault_in_ready. This
# times what a vault that turned ready into valid and class within the cycle
# would have: from ready at the pin to the latest that valid and class may
# reach the pin, at the slow corner of a routed stage with its parasitics.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(STAGE_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)
set mean [mean_clock_arrival clk]
set report [file join [file dirname $::env(STAGE_SPEF)] vault_loop_path.rpt]

# Return a figure of the worst path that report_checks gives
proc path_figure {label args} {
    report_checks {*}$args -path_delay max -digits 1 > $::report
    set file [open $::report]
    set text [read $file]
    close $file
    if {![regexp "(\[-0-9.\]+)\\s+$label" $text -> value]} {
        utl::error FLW 940 "vault_loop: no '$label' in the path of $args"
    }
    return $value
}

# Find when ready leaves the pin
set ready_out 0
foreach port [get_ports vault_in_ready*] {
    set arrival [expr {[path_figure "data arrival time" -to $port] - $mean}]
    puts [format "vault_loop: %s at the pin %.1f ps after the mean clock arrival" [get_full_name $port] $arrival]
    set ready_out [expr {max($ready_out, $arrival)}]
}

# Find when valid and class must reach the pin
set input_delay 550.0
set needed 1e9
foreach port [get_ports {vault_in_valid vault_in_class}] {
    set latest [expr {$input_delay + [path_figure slack -from $port]}]
    puts [format "vault_loop: %s needed at the pin by %.1f ps after the mean clock arrival" [get_full_name $port] $latest]
    set needed [expr {min($needed, $latest)}]
}
puts [format "vault_loop: a combinational arc in the vault from ready to valid would have %.1f ps at SS" [expr {$needed - $ready_out}]]
