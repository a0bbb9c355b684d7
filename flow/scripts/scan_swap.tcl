# Scan flop swap

# Replace every flop by SDFHx1 of the same threshold voltage. The flow maps
# flops to DFFHQN, whose QN equals SDFHx1's QN with SE low, so the functional
# nets move over unchanged. scan_replace can't be used here, since it crashes on
# this platform. SE and SI stay open until the chains are stitched after global
# placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        utl::error FLW 921 "Flop [$inst getName] is a $master_name, which has no scan equivalent here"
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "SDFHx1_ASAP7_75t_$flavour is not loaded"
    }

    # Record the connections, then rebuild the instance under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "Swapped $swapped flops to SDFHx1"
