# Final timing by corner

# Read the extracted parasitics into each corner
# The final report reads them once, which leaves the fast corner's hold a few ps
# off what each corner alone gives.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] clock_report.tcl]
