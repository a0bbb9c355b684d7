# Clock arrival procedures

# Return the arrival of the rising clock at a pin in one corner, in ps
# It is taken midway between the early and the late arrival. The timer's late
# arrival behind the AXI clock gate runs about 50 ps past its early one.
proc clock_arrival {pin corner {clock_name ""}} {
    sta::find_timing
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
                    && $path_corner eq $corner && ($clock_name eq "" || $path_clock eq $clock_name)} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Return the latest arrival over a list of pins
proc latest_arrival {pins corner} {
    set latest ""
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} {
            return ""
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# Return the register clock pins of a clock, macros left out
proc register_clock_pins {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the mean arrival of a clock's registers in one corner
proc mean_register_arrival {clock_name corner} {
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins $clock_name] {
        set arrival [clock_arrival $pin $corner $clock_name]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 951 "No register of $clock_name has a clock arrival in corner $corner"
    }
    return [expr {$sum / $count}]
}

# Return the rising delay of a cell arc in one corner, in ps
proc arc_delay {from to corner} {
    sta::redirect_string_begin
    report_dcalc -from $from -to $to -scene $corner -max
    set text [sta::redirect_string_end]
    if {![regexp {\^ -> \S+ \^.*?Delay = ([-0-9.]+)} $text -> delay]} {
        utl::error FLW 952 "No rising delay from [get_full_name $from] to [get_full_name $to] at $corner"
    }
    return $delay
}

# Return the mean arrival of the registers behind a clock gate in one corner
# With both corners in one session, the timer gives the gated clock the fast
# corner's early source latency and the slow corner's late one in each corner.
# The mean is rebuilt as a session with one corner gives it, from the clk
# arrival at the gate, the gate's delay and the network below the gate.
proc gated_register_arrival {gate clock_name corner} {
    set input [get_pins -of_objects $gate -filter "is_clock == 1"]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set network [expr {[mean_register_arrival $clock_name $corner] - [clock_arrival $output $corner $clock_name]}]
    return [expr {[clock_arrival $input $corner clk] + [arc_delay $input $output $corner] + $network}]
}

# Return the macros as STA instances
proc macro_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    return $cells
}

# Return the clock pins of the registers that write to a macro or read from it
proc macro_register_pins {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set registers [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
        [get_fanout -from $outputs -flat -endpoints_only -only_cells]]
    set pins {}
    foreach register $registers {
        if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects $register -filter "is_register_clock == 1"]
        }
    }
    return [lsort -unique $pins]
}

# Return how far a macro's clock leads its earliest clk register in one corner, in ps
proc macro_clock_offset {macro register_pins corner} {
    set macro_arrival [latest_arrival [get_pins -of_objects $macro -filter "is_clock == 1"] $corner]
    set earliest ""
    foreach pin $register_pins {
        set arrival [clock_arrival $pin $corner clk]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
            set earliest $arrival
        }
    }
    if {$macro_arrival eq "" || $earliest eq ""} {
        return ""
    }
    return [expr {$earliest - $macro_arrival}]
}
