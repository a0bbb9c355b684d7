# Cells by unit for the placement picture

read_db $::env(FLOW_DESIGN)
set block [ord::get_db_block]

# Units, their name patterns and colours
set units {
    {receive ports}  {^g_link\\?\[\d\\?\][./]u_rx_port[./]}    #ff40ff
    {VC buffers}     {}                                        #6070ff
    allocator        {^u_switch_allocator[./]}                 #40e040
    crossbar         {}                                        #ff9020
    {transmit ports} {^g_link\\?\[\d\\?\][./]u_tx_port[./]}    #40e0ff
    {vault port}     {^u_vault_port[./]}                       #e8e840
    {AXI registers}  {^u_axi_(regs|clock_gate)[./]?}           #ff3030
    counters         {^u_counters[./]}                         #ffffff
}

# Name the unit of every instance that kept its hierarchical name
set unit_of [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set unit_of $inst {VC buffers}
        continue
    }
    set name [$inst getName]
    foreach {unit pattern color} $units {
        if {$pattern ne "" && [regexp -- $pattern $name]} {
            dict set unit_of $inst $unit
            break
        }
    }
}
puts "save_units: [dict size $unit_of] instances named by unit"

# Give an unnamed cell the unit of the instances it feeds
# Synthesis drops the names of combinational cells, and the crossbar has no
# register of its own, so its cells are the cone that feeds the registers
# behind it (each transmit port's switch word and the vault port's ejection
# stage). That cone is taken first; every other unnamed cell then goes to the
# nearest named instance that it feeds, or failing that, that feeds it. Scan
# inputs are not followed, since the chains join units by location.
proc feeders {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend found [$driver getInst]
        }
    }
    return $found
}
proc loads {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend found [$load getInst]
            }
        }
    }
    return $found
}
proc spread_units {direction front} {
    upvar unit_of unit_of
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set unit [dict get $unit_of $inst]
            foreach other [$direction $inst] {
                if {![dict exists $unit_of $other] && ![[$other getMaster] isBlock]
                        && [[$other getMaster] getType] ne "CORE_WELLTAP"} {
                    dict set unit_of $other $unit
                    lappend next $other
                }
            }
        }
        set front $next
    }
}
# Take the crossbar cone first, then spread every unit
set crossbar_ends {}
foreach inst [dict keys $unit_of] {
    if {[regexp {u_tx_port[./]switch_word|^u_vault_port[./]st_entry} [$inst getName]]} {
        foreach feeder [feeders $inst] {
            if {![dict exists $unit_of $feeder]} {
                dict set unit_of $feeder crossbar
                lappend crossbar_ends $feeder
            }
        }
    }
}
if {![llength $crossbar_ends]} {
    utl::error FLW 961 "No unnamed cell feeds the switch or ejection registers, so the crossbar was not found"
}
spread_units feeders $crossbar_ends
spread_units feeders [dict keys $unit_of]
spread_units loads [dict keys $unit_of]

# Count each unit
set count [dict create]
set unassigned 0
foreach inst [$block getInsts] {
    if {[dict exists $unit_of $inst]} {
        dict incr count [dict get $unit_of $inst]
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr unassigned
    }
}
foreach {unit pattern color} $units {
    if {![dict exists $count $unit]} {
        utl::error FLW 962 "No instance belongs to the unit $unit"
    }
    puts "save_units: $unit [dict get $count $unit] instances in $color"
}
puts "save_units: $unassigned cells belong to no unit and are left out"

# Write each unit's cells for the drawing step
set die [$block getDieArea]
set file [open $::env(FLOW_UNITS) w]
puts $file "die [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
set index 0
foreach {unit pattern color} $units {
    puts $file "unit $index $color $unit"
    dict set unit_index $unit $index
    incr index
}
dict for {inst unit} $unit_of {
    set box [$inst getBBox]
    puts $file "box [dict get $unit_index $unit] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "save_units: wrote $::env(FLOW_UNITS)"
