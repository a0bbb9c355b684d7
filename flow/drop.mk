# Revision drop

# The drop is the base RTL, bench and allocation model with every eco/*.patch
# applied, in name order, to a copy in build/drop. REVISION=drop points the
# bench, the model, the flow and sign-off at that copy, its own flow folder and
# its own configuration; the base's sources, scripts and build stay as they are.
REVISION ?= base
DROP_COPY = build/drop/src
DROP_DESIGN = build/drop/design.json
DROP_PATCHES ?= $(sort $(wildcard eco/*.patch))

ifeq ($(REVISION),drop)
FLOW_WORK ?= build/flow/drop
ECO_SOURCE ?= build/flow/drop/results
ECO_WORK ?= build/flow/drop_eco
SIGNOFF_CONFIG := signoff/gaillac_rtr_drop.toml
SIGNOFF_SUFFIX = _drop
DESIGN_JSON = $(DROP_DESIGN)
REVISION_SOURCES = drop-copy

# Read the copy's file list only once drop-copy has written it
DESIGN_VERILOG = VERILOG_FILES='$(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DROP_DESIGN)"))["files"]))'))'

# Own checks on the drop's layout and synthesis
CHECKS_RESULTS ?= build/flow/drop_eco/results
# The specification's outline section: about 48% after the drop
TARGETS_NAME ?= gaillac_rtr_drop
TARGETS_UTILIZATION ?= 48 47.5 48.5
CHECKS_VARS ?= build/flow/drop/objects/vars.sh
XPROP_SYNTH_NETLIST ?= build/flow/drop/results/1_2_yosys.v
export DESIGN_JSON
else ifneq ($(REVISION),base)
$(error REVISION is base or drop, not $(REVISION))
endif

DESIGN_JSON ?= design.json

.PHONY: drop-copy

# Copy the sources and apply the patches, unless their content is unchanged
drop-copy:
	scripts/drop_copy.sh $(DROP_COPY) $(DROP_DESIGN) $(DROP_PATCHES)
