# Setup repair after placement

# Repair setup on the placed design before detailed placement legalizes it
estimate_parasitics -placement
# Keep 40 ps for the clock tree, whose 5% derates on about 470 ps of
# insertion took 30 to 40 ps from the allocator's loop after the tree of run
# p4, which placement had closed with no margin.
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
report_tns
report_wns
