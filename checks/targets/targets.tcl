# Block targets outside sign-off

read_db $::env(TARGETS_DESIGN)
puts "targets: reading $::env(TARGETS_DESIGN)"
if {[info exists ::env(TARGETS_CASE)]} {
    puts "targets: applying [file tail $::env(TARGETS_CASE)]"
    source $::env(TARGETS_CASE)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set open_items 0

# Open items of this check
# A row of signoff/pending whose key is targets:NAME:ITEM lists a target that
# is known to be missed, with its reason. As sign-off does with its own rows,
# a listed miss is still measured and printed, as OPEN, and does not fail the
# check; a listed target that is met fails it, since its row must go.
set name [expr {[info exists ::env(TARGETS_NAME)] ? $::env(TARGETS_NAME) : "gaillac_rtr"}]
set pending_file [expr {[info exists ::env(TARGETS_PENDING)] ? $::env(TARGETS_PENDING) : "signoff/pending"}]
set pending [dict create]
if {![file exists $pending_file]} {
    puts "targets: FAIL $pending_file does not exist"
    incr failures
} else {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
            puts "targets: FAIL $pending_file has a row without a reason: $line"
            incr failures
            continue
        }
        dict set pending $key $reason
    }
    close $channel
}
puts "targets: $name, open items from $pending_file"

# The reason of the row that lists an item, or an empty string
proc pending_reason {item} {
    dict for {key reason} $::pending {
        if {[string match $key "targets:$::name:$item"]} {
            return $reason
        }
    }
    return ""
}

# Print a figure against its target
proc verdict {item figure target passed} {
    set reason [pending_reason $item]
    # A figure that could not be measured fails, listed or not
    if {[string match "not measured*" $figure]} {
        set reason ""
    }
    if {$passed && $reason eq ""} {
        set word PASS
    } elseif {$passed} {
        set word FAIL
        incr ::failures
    } elseif {$reason ne ""} {
        set word OPEN
        incr ::open_items
    } else {
        set word FAIL
        incr ::failures
    }
    puts [format "targets: %-4s %-20s %-34s target %s" $word $item $figure $target]
    if {$passed && $reason ne ""} {
        puts "targets: FAIL targets:$::name:$item is listed in $::pending_file but the target is met, so its row must be removed"
    } elseif {$reason ne ""} {
        puts "targets: open, listed in $::pending_file: $reason"
    }
}

# Count cells, taps and macros
# Fill and decap cells are CORE SPACER in the kit's LEF and count in neither
# figure.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isFiller]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}
puts [format "targets: %d standard cells, %d taps, %d macros, %.0f um2 of cells and taps, %.0f um2 of macros" \
    $cells $taps $macros $cell_area $macro_area]

# Utilization of the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
# The specification's outline section gives 44% for the base and about 48%
# after the drop; TARGETS_UTILIZATION holds the revision's target, least and
# most, in percent.
lassign [expr {[info exists ::env(TARGETS_UTILIZATION)] ? $::env(TARGETS_UTILIZATION) : "44 43.5 44.5"}] \
    utilization_target utilization_least utilization_most
set utilization_text "$utilization_target% ($utilization_least to $utilization_most)"
if {$cells == 0 || $core_area == 0} {
    verdict utilization "not measured" $utilization_text 0
} else {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict utilization [format "%.2f%%" $utilization] $utilization_text \
        [expr {$utilization >= $utilization_least && $utilization < $utilization_most}]
}

# SLVT share of the standard cells
if {$cells == 0} {
    verdict slvt_share "not measured" "at most 28%" 0
} else {
    set slvt_share [expr {100.0 * $slvt_cells / $cells}]
    verdict slvt_share [format "%.2f%% (%d cells)" $slvt_share $slvt_cells] "at most 28%" \
        [expr {$slvt_share <= 28.0}]
}

# Check that a clock tree drives the macros
# Before clock tree synthesis the port's net reaches every register directly,
# and clock arrivals would only show the wire of that one net.
set clock_net [[$block findBTerm clk] getNet]
set clock_loads [llength [$clock_net getITerms]]
if {$macros == 0} {
    verdict macro_offset_ff "not measured: no macro" "at least 60 ps" 0
} elseif {$clock_loads > 64} {
    verdict macro_offset_ff "not measured: no tree" "at least 60 ps" 0
    puts "targets: clk drives $clock_loads pins directly, so this database has no clock tree"
} else {

    # Time the tree at the fast corner without derates
    foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    set ::env(MODE) func
    read_sdc flow/sdc/gaillac_rtr.sdc
    unset_timing_derate
    set_propagated_clock [all_clocks]
    set parasitics "[file rootname $::env(TARGETS_DESIGN)].spef"
    if {[file exists $parasitics]} {
        read_spef $parasitics
        puts "targets: parasitics from $parasitics"
        # Time the design once before reading arrivals. An arrival read first
        # after read_spef crashed OpenSTA (signal 11 in pinArrival).
        report_worst_slack -max
    } else {
        source $::env(SET_RC_TCL)
        # As the flow estimates clock wires (see the clock tree stage)
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "targets: parasitics estimated from placement"
    }

    # Compare each macro's clock pins with the flops that launch into it
    set offsets {}
    set insertions {}
    set unmeasured 0
    set macro_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_cells [sta::find_instance [$inst getName]]
        }
    }
    foreach macro $macro_cells {
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
        if {![llength $clock_pins] || ![llength $data_pins]} {
            puts "targets: [get_full_name $macro] has no clock pin or no data input"
            incr unmeasured
            continue
        }
        set macro_latest 0.0
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_max_rise]
            lappend insertions $arrival
            set macro_latest [expr {max($macro_latest, $arrival)}]
        }
        set flop_earliest ""
        foreach pin [get_fanin -to $data_pins -flat -startpoints_only] {
            if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
                continue
            }
            set arrival [get_property $pin arrival_min_rise]
            if {$flop_earliest eq "" || $arrival < $flop_earliest} {
                set flop_earliest $arrival
            }
        }
        if {$flop_earliest eq ""} {
            puts "targets: [get_full_name $macro] has no launching flop"
            incr unmeasured
            continue
        }
        lappend offsets [expr {$flop_earliest - $macro_latest}]
    }
    if {$unmeasured || ![llength $offsets]} {
        verdict macro_offset_ff "not measured for $unmeasured macros" "at least 60 ps" 0
    } else {
        set offset [tcl::mathfunc::min {*}$offsets]
        set mean [expr {[::tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        verdict macro_offset_ff [format "%.1f ps (mean %.1f)" $offset $mean] "at least 60 ps" [expr {$offset >= 60.0}]
    }
    set earliest [tcl::mathfunc::min {*}$insertions]
    set latest [tcl::mathfunc::max {*}$insertions]
    puts [format "targets: INFO %-20s %s" macro_insertion_ff [format "%.1f to %.1f ps" $earliest $latest]]
    puts [format "targets: INFO %-20s %s" macro_skew_ff \
        [format "%.1f ps over %d clock pins" [expr {$latest - $earliest}] [llength $insertions]]]

    # Port registers: the flops that take an input or drive an output
    # The specification sets no bound on their insertion delay or spread, so
    # both are reported; sign-off judges their distance from the mean arrival.
    set port_clock_pins [dict create]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk scan_en}} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
            dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
            dict set port_clock_pins [get_full_name $pin] $pin
        }
    }
    set port_arrivals {}
    dict for {name pin} $port_clock_pins {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > -1e9 && $arrival < 1e9} {
            lappend port_arrivals $arrival
        }
    }
    if {![llength $port_arrivals]} {
        verdict port_registers "not measured: no port register has an arrival" "reported" 0
    } else {
        set earliest [tcl::mathfunc::min {*}$port_arrivals]
        set latest [tcl::mathfunc::max {*}$port_arrivals]
        set mean [expr {[::tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
        puts [format "targets: INFO %-20s %s" port_insertion_ff \
            [format "%.1f to %.1f ps, mean %.1f, over %d registers" $earliest $latest $mean [llength $port_arrivals]]]
        puts [format "targets: INFO %-20s %s" port_skew_ff [format "%.1f ps" [expr {$latest - $earliest}]]]
    }
}

if {$failures} {
    puts "targets: $failures targets missed or not measured"
    exit 1
}
if {$open_items} {
    puts "targets: OPEN, every target met but $open_items listed in $pending_file"
    exit 0
}
puts "targets: every target met"
