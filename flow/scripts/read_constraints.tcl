# Constraints for a flow stage

# Read the project's SDC again, because the copy that each stage writes loses
# the timing derates.
read_sdc $::env(FLOW_SDC)
