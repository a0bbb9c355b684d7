# Hand-off abstract

read_db $::env(VIEWS_DESIGN)
set block [ord::get_db_block]

# Write the abstract
puts "views: writing [file tail $::env(VIEWS_FILE)]"
write_abstract_lef $::env(VIEWS_FILE)

# Read back its size, pins and obstructions
set stream [open $::env(VIEWS_FILE)]
set pin ""
set in_obstruction 0
set obstruction_layers {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> lef_width lef_height]} {
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
        set pin_use($pin) ""
        set pin_layers($pin) {}
    } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {[regexp {^  OBS} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*USE (\S+) ;} $line -> use] && $pin ne ""} {
        set pin_use($pin) $use
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        if {$pin ne ""} {
            lappend pin_layers($pin) $layer
        } elseif {$in_obstruction && $layer ni $obstruction_layers} {
            lappend obstruction_layers $layer
        }
    }
}
close $stream

# Check the size against the die
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
if {![info exists lef_width]} {
    error "views: FAIL, the abstract has no SIZE"
}
if {abs($lef_width - $width) > 0.5 / $micron || abs($lef_height - $height) > 0.5 / $micron} {
    error "views: FAIL, the abstract is $lef_width x $lef_height um and the die $width x $height um"
}

# Check the signal pins on M1 to M7
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set signal_pins 0
set used_layers {}
foreach name [array names pin_use] {
    if {$pin_use($name) in {POWER GROUND}} continue
    incr signal_pins
    foreach layer $pin_layers($name) {
        if {$layer ni $signal_layers} {
            error "views: FAIL, signal pin $name is on $layer"
        }
        if {$layer ni $used_layers} {
            lappend used_layers $layer
        }
    }
}
set ports [llength [lsearch -all -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
if {$signal_pins != $ports} {
    error "views: FAIL, the abstract has $signal_pins signal pins and the block $ports"
}

# Check the supply pins against the grid's
foreach net {VDD VSS} use {POWER GROUND} {
    set grid_layers {}
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $grid_layers} {
                    lappend grid_layers $layer
                }
            }
        }
    }
    if {![info exists pin_use($net)] || $pin_use($net) ne $use} {
        error "views: FAIL, the abstract has no $use pin $net"
    }
    if {[lsort -unique $pin_layers($net)] ne [lsort $grid_layers]} {
        error "views: FAIL, $net is on [lsort -unique $pin_layers($net)] in the abstract and on $grid_layers in the grid"
    }
    puts "views: $net pin on [lsort -unique $pin_layers($net)]"
}
puts "views: abstract $lef_width x $lef_height um, as the die"
puts "views: $signal_pins signal pins on [lsort $used_layers]"
puts "views: obstructions on [lsort -dictionary $obstruction_layers]"
