# Too many SLVT cells

set block [ord::get_db_block]
set db [ord::get_db]

# Swap four of every ten standard cells to SLVT
set count 0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
        continue
    }
    if {[$master getType] ne "CORE" || [incr count] % 10 >= 4} {
        continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster ne "NULL" && [$inst swapMaster $faster]} {
        incr swapped
    }
}
puts "targets_spoiled: $swapped cells swapped to SLVT"
