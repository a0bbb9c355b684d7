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
# cts.tcl builds the register trunk to clock_root and the macros' own
# distribution, and the tree builder takes the registers from clock_root.
# Clusters of up to 30 registers within 40 um give about 800 leaf buffers and
# 913 clock buffers in all, where the builder's own choice of 20 within 50 um
# gave 2,070 leaves, 2,377 buffers and 1,808 dummy loads, at the same depth.
# CTS_ARGS replaces the stock cluster and buffer settings.
export CTS_ARGS = -clk_nets clock_root -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable \
	-sink_clustering_size 30 -sink_clustering_max_diameter 40 -repair_clock_nets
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
