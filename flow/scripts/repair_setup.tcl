# Setup repair after placement

# Repair setup on the placed design before detailed placement legalizes it
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_tns
report_wns
