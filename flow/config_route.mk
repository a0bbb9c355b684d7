# Gaillac-RTR clock tree and routing settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Corners
# Timing is repaired at SS and FF at once. The macro has a typical view only,
# so that view stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Skip the stock metrics. Their report_checks from every input does not end
# where an input (here clk_div_en) gates a clock ahead of a port's reference
# register.
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export MACRO_CLOCK_OFFSET = 60

# Global route
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
