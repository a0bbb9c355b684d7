# Procedures of the one-corner sessions
#
# Sign-off times each corner in a session of its own. The sessions that judge
# the AXI ports (the axi stage, the ECO's one-corner sessions and the path
# geometry report) load one corner's cells with these procedures, hold the
# AXI paths from input to output against hold buffers, and size the cells on
# those paths for setup at SS.

# Read the Liberty of one corner, the macros' views included
# corner is slow or fast; caller names the script in the error
proc axi_read_corner {corner caller} {
    if {$corner eq "slow"} {
        set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    } elseif {$corner eq "fast"} {
        set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    } else {
        error "$caller: unknown corner '$corner'"
    }
    foreach library $libraries {
        read_liberty $library
    }
}

# Constraints mode of the session: MODE, or flow for the flow's own
proc axi_mode {} {
    if {[info exists ::env(MODE)]} {
        return $::env(MODE)
    }
    return flow
}

# Free scan_en in shift mode
# In shift mode the constraints hold scan_en at 1, and the timer then passes
# no edge through the AXI clock gate, whose test enable it drives: axi_clk
# starts at the gate with no latency, and the AXI outputs showed false hold
# misses of -179 ps on run p4's tree. With scan_en free, the gate passes clk
# and the AXI registers get their real latency; the functional paths that
# this adds are the flow mode's, repaired to the same margin.
proc axi_free_scan_en {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
}

# The AXI outputs and the paths to them from AXI inputs
proc axi_io_paths {delay {count 1000}} {
    set inputs [get_ports -filter "direction == input" axi_*]
    set outputs [get_ports -filter "direction == output" axi_*]
    find_timing_paths -from $inputs -to $outputs -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count $count -unique_paths_to_endpoint
}

# Hold the nets of the AXI paths from input to output
# The AXI readies and the response valids' reset are combinational from AXI
# inputs, and those paths have about 120 ps at SS between the port budgets,
# the derates on the two reference pins and the uncertainty. On run p6's
# tree, two hold buffers that the shift-mode repair put on axi_wvalid for the
# AXI registers took axi_awready from -16 to -48 ps of setup at SS. Those nets
# are held, so that the repair buffers the registers' own branches instead.
# Returns the nets, set dont_touch; the caller unsets them after its repair.
proc axi_hold_io_nets {caller} {
    set held [dict create]
    foreach path_end [axi_io_paths min_max] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL"} {
                dict set held [get_full_name $net] $net
            }
        }
    }
    if {[dict size $held] == 0} {
        error "$caller: found no path from an AXI input to an AXI output"
    }
    set nets [dict values $held]
    set_dont_touch $nets
    puts "$caller: holding [dict size $held] nets on paths from AXI inputs to AXI outputs"
    return $nets
}

# Faster masters of a cell: the same function and pins at another drive, in
# the same Vt or LVT, never SLVT (its share is a target of its own) and never
# a cell that the flow does not use
proc axi_faster_masters {lib_cell} {
    set name [get_name $lib_cell]
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$} $name -> function vt] || $vt eq "SL"} {
        return {}
    }
    set masters {}
    foreach cell [get_lib_cells */${function}x*_ASAP7_75t_*] {
        set candidate [get_name $cell]
        if {$candidate eq $name
                || ![regexp {^([A-Z0-9]+?)x[0-9p]+[a-z]*_ASAP7_75t_(R|L)$} $candidate -> candidate_function candidate_vt]
                || $candidate_function ne $function
                || ($vt eq "L" && $candidate_vt eq "R")
                || ![sta::equiv_cells $lib_cell $cell]} {
            continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $candidate]} {
                set usable 0
                break
            }
        }
        if {$usable} {
            lappend masters $cell
        }
    }
    return $masters
}

# Swap an instance's master in the database
# The resizer's replace_cell marks the nets' parasitics for its own estimate,
# and a repair after it then stops with EST-0104 in a session that read a
# SPEF. The timer follows a swap in the database as it is.
proc axi_swap_master {inst lib_cell} {
    set master [[ord::get_db] findMaster [get_name $lib_cell]]
    if {$master eq "NULL"} {
        error "axi_swap_master: no master [get_name $lib_cell] in the database"
    }
    [sta::sta_to_db_inst $inst] swapMaster $master
}

# Worst setup slack over a list of ports, in ps
proc axi_worst_port_setup {ports} {
    set worst 1e9
    foreach port $ports {
        set slack [get_property $port slack_max]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Size the cells on the AXI paths from input to output for setup
# Neither the repair after the tree nor the routed ECO's two-corner session
# times these paths (both leave axi_clk out), and the hold repair holds their
# nets, so nothing sized them: run p9 signed off axi_rst_n to axi_bvalid at
# -1.0 ps through an input buffer of fanout 5, an inverter, a NOR2 and the
# output buffer. Each round takes the worst such path below the target, tries
# every faster master of every cell on it, and keeps the change that gains
# least among those that reach the target, since the same cells carry these
# paths' hold at FF, or else the one that gains most. It stops at the target
# or when no change gains 0.1 ps. Run at SS in a one-corner session ahead of the
# sessions that repair hold at FF, which then see the sized cells.
proc axi_size_io_paths {caller target} {
    set ports [dict create]
    foreach path_end [axi_io_paths max] {
        set name [get_full_name [$path_end pin]]
        dict set ports $name [get_ports $name]
    }
    set ports [dict values $ports]
    if {[llength $ports] == 0} {
        error "$caller: found no path from an AXI input to an AXI output to size"
    }
    set worst [axi_worst_port_setup $ports]
    puts [format "%s: sizing for setup, %d outputs behind AXI inputs, worst %.1f ps, target %.1f ps" \
        $caller [llength $ports] $worst $target]
    set changes 0
    for {set round 1} {$round <= 20 && $worst < $target} {incr round} {
        set path_end [lindex [axi_io_paths max 1] 0]
        set insts [dict create]
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} {
                set inst [$pin instance]
                dict set insts [get_full_name $inst] $inst
            }
        }
        set best_gain 0.1
        set best {}
        set least_gain 1e9
        set least {}
        dict for {inst_name inst} $insts {
            set original [get_lib_cells -of_objects $inst]
            foreach candidate [axi_faster_masters $original] {
                axi_swap_master $inst $candidate
                set gain [expr {[axi_worst_port_setup $ports] - $worst}]
                axi_swap_master $inst $original
                set change [list $inst $inst_name [get_name $original] $candidate]
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best $change
                }
                if {$worst + $gain >= $target && $gain < $least_gain} {
                    set least_gain $gain
                    set least $change
                }
            }
        }
        # Take the least change that reaches the target, which costs FF hold least
        if {[llength $least]} {
            set best $least
        }
        if {[llength $best] == 0} {
            puts "$caller: round $round, no faster cell on the worst path gains 0.1 ps"
            break
        }
        lassign $best inst inst_name from candidate
        axi_swap_master $inst $candidate
        set worst [axi_worst_port_setup $ports]
        incr changes
        puts [format "%s: round %d, %s %s to %s, worst %.1f ps" \
            $caller $round $inst_name $from [get_name $candidate] $worst]
    }
    puts [format "%s: sizing done, %d cells changed, worst setup of the outputs %.1f ps" $caller $changes $worst]
    return $changes
}

# Buffer the AXI outputs that are short of hold at FF
# The AXI readies and response valids are combinational from AXI inputs, so
# their paths carry the clock's on-chip variation at both ends and miss hold
# at FF by a few ps, while their nets are held against the hold repair. Each
# output below 8 ps of hold gets one buffer ahead of its output buffer, whose
# Vt the slow corner's setup slack (slow_setup, port name to ps) picks: RVT
# (about 30 ps at SS) with 40 ps of room, LVT (about 20 ps) with 25 ps. An
# output without that room keeps its hold, because the buffer would only
# trade a small hold miss for a larger setup miss (run p6: axi_awready 3.7 ps
# of hold at FF against -16.3 ps of setup at SS before its buffer).
proc axi_buffer_outputs {caller prefix slow_setup} {
    set inserted 0
    foreach port [get_ports -filter "direction == output" axi_*] {
        set name [get_full_name $port]
        set hold [get_property $port slack_min]
        if {$hold >= 8.0} {
            continue
        }
        if {![dict exists $slow_setup $name]} {
            error "$caller: no slow-corner setup slack for $name"
        }
        set setup [dict get $slow_setup $name]
        if {$setup >= 40.0} {
            set cell BUFx2_ASAP7_75t_R
        } elseif {$setup >= 25.0} {
            set cell BUFx2_ASAP7_75t_L
        } else {
            puts "$caller: $name hold [format %.1f $hold] ps at FF, setup [format %.1f $setup] ps at SS, left without a buffer"
            continue
        }
        set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} {
            error "$caller: $name is not driven by a buffer"
        }
        regsub -all {[][]} $name _ suffix
        insert_buffer -buffer_cell $cell -load_pins $inputs \
            -buffer_name ${prefix}_$suffix -net_name ${prefix}_$suffix
        puts "$caller: $name hold [format %.1f $hold] ps at FF, setup [format %.1f $setup] ps at SS, $cell"
        incr inserted
    }
    puts "$caller: $inserted output buffers inserted"
    return $inserted
}
