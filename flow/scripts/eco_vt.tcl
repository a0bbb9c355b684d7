# ECO by threshold-voltage swap on the routed database, one corner and one mode
#
# VT_STAGE=swap (SS, mode func): while the worst setup slack is under
# VT_MARGIN ps, every combinational cell on the worst path that is not SLVT
# takes its SLVT twin of the same size, which has the same footprint and
# pins, so that no wire changes. When the worst path has no cell left to
# swap, the session stops there if its slack is at least 0, and fails if it
# is not. Writes VT_OUTPUT and the swaps to VT_SWAPS.
# VT_STAGE=check: times VT_DESIGN at ECO_CORNER in MODE and fails on a
# negative hold or setup slack.
# The routed wires are those of VT_SPEF, the routed database's extraction.

source [file join [file dirname [info script]] axi_common.tcl]

set corner $::env(ECO_CORNER)
axi_read_corner $corner eco_vt
read_db $::env(VT_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set mode [axi_mode]
axi_free_scan_en $mode
read_spef $::env(VT_SPEF)

proc vt_worst {delay} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

proc vt_report {label} {
    puts [format "eco_vt: %s, %s mode, %s, worst setup %.1f ps, worst hold %.1f ps" \
        $label $::mode $::corner [vt_worst max] [vt_worst min]]
}

# The SLVT twin of a master, or "" if it has none that the flow may use
proc vt_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
        return ""
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $twin_name]} {
            return ""
        }
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        return ""
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    if {[llength [get_lib_cells -quiet */$twin_name]] == 0} {
        return ""
    }
    return $twin
}

vt_report before

if {$::env(VT_STAGE) eq "swap"} {
    if {$mode ne "func" || $corner ne "slow"} {
        puts "eco_vt: FAIL, the swap session runs at slow in mode func, not $corner in $mode"
        exit 1
    }
    set margin $::env(VT_MARGIN)
    set block [ord::get_db_block]
    set swaps {}
    set rounds 0
    while {1} {
        set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$slack >= $margin} {
            break
        }
        incr rounds
        if {$rounds > 100} {
            puts "eco_vt: FAIL, worst setup still [format %.1f $slack] ps at $endpoint after 100 rounds"
            exit 1
        }
        set swapped 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isSequential]} {
                continue
            }
            set twin [vt_twin $master]
            if {$twin eq ""} {
                continue
            }
            replace_cell [$inst getName] [$twin getName]
            lappend swaps [list [$inst getName] [$master getName] [$twin getName]]
            incr swapped
        }
        puts [format "eco_vt: round %d, worst setup %.1f ps at %s, %d cells swapped" $rounds $slack $endpoint $swapped]
        if {$swapped == 0} {
            if {$slack < 0} {
                puts "eco_vt: FAIL, the worst path to $endpoint has no cell left to swap"
                exit 1
            }
            puts [format "eco_vt: the worst path to %s has no cell left to swap, so the margin of %.1f ps is not reached" \
                $endpoint $margin]
            report_checks -path_delay max -to [get_property $path endpoint] -digits 1
            break
        }
    }
    vt_report after
    set out [open $::env(VT_SWAPS) w]
    puts $out "# Threshold-voltage swaps of the ECO (flow/scripts/eco_vt.tcl): instance, master before, master after"
    foreach swap $swaps {
        puts $out [join $swap " "]
    }
    close $out
    puts "eco_vt: [llength $swaps] cells swapped in $rounds rounds, to a worst setup of [format %.1f [vt_worst max]] ps (margin $margin ps)"
    write_db $::env(VT_OUTPUT)
    puts "eco_vt: wrote $::env(VT_OUTPUT)"
} elseif {$::env(VT_STAGE) eq "check"} {
    set setup [vt_worst max]
    set hold [vt_worst min]
    if {$setup < 0 || $hold < 0} {
        report_checks -path_delay [expr {$hold < 0 ? "min" : "max"}] -digits 1
        puts [format "eco_vt: FAIL, %s mode at %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $setup $hold]
        exit 1
    }
    puts "eco_vt: checked $mode mode at $corner"
} else {
    puts "eco_vt: FAIL, unknown VT_STAGE '$::env(VT_STAGE)'"
    exit 1
}
