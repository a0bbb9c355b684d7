# Hand-off netlists

read_db $::env(VIEWS_DESIGN)

# Find the cells without signal pins
# Taps, fill and decaps stay out of the logical netlist, as in the final
# stage's own, and stay in the one with supplies, which LVS compares.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}

# Write both netlists
puts "views: writing [file tail $::env(VIEWS_FILE)] without [llength $physical] physical-only cell types"
write_verilog -remove_cells $physical $::env(VIEWS_FILE)
puts "views: writing [file tail $::env(VIEWS_PG_FILE)] with supplies"
write_verilog -include_pwr_gnd $::env(VIEWS_PG_FILE)
