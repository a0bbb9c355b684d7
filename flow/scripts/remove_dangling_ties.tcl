# Remove tie cells that drive nothing

# The scan stitch moves each scan_out port from its tie cell to a new net with
# a buffer, and leaves the tie cell on the old net, named after the port. That
# net reaches no pin, but a netlist written from the database names it like
# the port, so the tie cell and the chain's buffer then drive one wire. A tie
# cell whose net has no load and no port is removed with its net.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set dangling 1
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set dangling 0
        }
        lappend nets $net
    }
    if {$dangling} {
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "remove_dangling_ties: removed $removed tie cells that drove nothing"
