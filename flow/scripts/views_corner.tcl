# One-corner session for the hand-off views

# Load the corner's libraries alone
# The macro has a typical view only, so that view stands in every corner.
set corner $::env(VIEWS_CORNER)
if {$corner eq "SS"} {
    set libraries $::env(WC_NLDM_LIB_FILES)
} elseif {$corner eq "TT"} {
    set libraries $::env(TC_NLDM_LIB_FILES)
} elseif {$corner eq "FF"} {
    set libraries $::env(BC_NLDM_LIB_FILES)
} else {
    error "views_corner: unknown corner '$corner'"
}
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}

# Read the routed block and its parasitics
read_db $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
puts "views: corner $corner, mode $::env(MODE), parasitics [file tail $::env(VIEWS_SPEF)]"
