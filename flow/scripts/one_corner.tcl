# One-corner timing session

# Sign-off times each corner in a session of its own. The flow's sessions load
# both corners, and then give the AXI clock the fast corner's early and the
# slow corner's late source latency, so their AXI figures are false. Scripts
# that judge the AXI ports source this file, which loads one corner, with
# placement parasitics and clock wires on M5 as the flow estimates them.
source [file join [file dirname [info script]] axi_common.tcl]
set corner $::env(STAGE_CORNER)
axi_read_corner $corner one_corner
read_db $::env(STAGE_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
