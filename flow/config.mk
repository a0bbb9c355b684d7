# Gaillac-RTR flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME = gaillac_rtr
export DESIGN_NICKNAME = gaillac_rtr
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(FLOW_DIR)/sdc/gaillac_rtr.sdc
export FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The descriptor, vault and staging queues are flop arrays by design
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# Die 1.5:1, core of 5575 sites by 738 rows inset by 2.16 um
export DIE_AREA = 0 0 305.37 203.58
export CORE_AREA = 2.16 2.16 303.21 201.42
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/read_constraints.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/check_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_grid.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/read_constraints.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/read_constraints.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/repair_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/read_constraints.tcl
