# Clock tree report

source [file join [file dirname [info script]] clock_arrivals.tcl]

# Report insertion delay and spread by corner
set gate [get_cells -hierarchical -filter "ref_name =~ ICG*"]
foreach corner $::env(CORNERS) {
    set arrivals {}
    foreach pin [register_clock_pins clk] {
        set arrival [clock_arrival $pin $corner clk]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock_report: clk at %s, %d registers, insertion delay mean %.1f ps, from %.1f to %.1f (spread %.1f)" \
        $corner [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    set axi_mean [gated_register_arrival $gate axi_clk $corner]
    puts [format "clock_report: axi_clk at %s, mean %.1f ps, %+.1f ps from the clk mean (%+.1f ps in this two-corner session)" \
        $corner $axi_mean [expr {$axi_mean - $mean}] [expr {[mean_register_arrival axi_clk $corner] - $mean}]]
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
}

# Report the macro clock offsets
set ::macro_clock_short {}
set least [dict create]
foreach macro [macro_cells] {
    set registers [macro_register_pins $macro]
    set line "clock_report: [get_full_name $macro] leads [llength $registers] registers by"
    foreach corner $::env(CORNERS) {
        set offset [macro_clock_offset $macro $registers $corner]
        if {$offset eq ""} {
            lappend ::macro_clock_short "[get_full_name $macro] has no clock arrival at $corner"
            continue
        }
        append line [format " %.1f ps at %s" $offset $corner]
        if {![dict exists $least $corner] || $offset < [lindex [dict get $least $corner] 0]} {
            dict set least $corner [list $offset [get_full_name $macro]]
        }
        if {$corner eq "fast" && $offset < $::env(MACRO_CLOCK_OFFSET)} {
            lappend ::macro_clock_short [format "%s leads its registers by %.1f ps at FF, less than %s" \
                [get_full_name $macro] $offset $::env(MACRO_CLOCK_OFFSET)]
        }
    }
    puts $line
}
dict for {corner entry} $least {
    puts [format "clock_report: least macro clock offset at %s is %.1f ps (%s)" $corner {*}$entry]
}

# Report hold at the macro inputs
set macro_inputs [get_pins -of_objects [macro_cells] -filter "direction == input && is_clock == 0"]
foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "clock_report: worst hold slack at the macro inputs at %s %.1f ps" $corner [get_property $path slack]]
}

# Report slack by corner
foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        puts [format "clock_report: worst %s slack at %s %.1f ps" $check $corner [get_property $path slack]]
    }
}
