# Physical flow targets

FLOW_WORK ?= build/flow/base
FLOW_RESULTS = $(FLOW_WORK)/results
FLOW_THREADS ?= 8

# Keep DFFHQx4 out of synthesis, since it has no scan twin. The platform
# overwrites DONT_USE_CELLS unless it is given here.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) \
	LOG_DIR=$(CURDIR)/$(FLOW_WORK)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(CURDIR)/$(FLOW_WORK)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(DESIGN_VERILOG)

# Run a script in openroad with the flow's settings
FLOW_VARS = $(FLOW_WORK)/objects/vars.sh
FLOW_OPENROAD = bash -c 'set -a; source $(FLOW_VARS); exec openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit "$$0"'

.PHONY: place-global synth floorplan place stage-timing path-geometry vault-loop early check-constraints check-floorplan check-floorplan-bad place-report place-picture flow-vars

flow-vars: $(REVISION_SOURCES)
	$(ORFS) vars PRESERVE_PATHS=1

# Early stage inputs
# A stage runs again when the sha256 of its inputs differs from its stamp, so
# that a fresh checkout, whose files all carry new dates, keeps an unchanged
# build. A kept stage's results are touched in stage order, so that the stock
# flow, which goes by dates, takes them as up to date. A stage whose inputs
# changed loses its results and the later stages' results and stamps first,
# because the stock flow does not see changes in the project's hook scripts.
# Each stamp holds the one before it, so a change reaches every later stage.
# The make fragments are not hashed as files, so that a new target or comment
# keeps the build; what they pass to the stock flow (threads, cells kept out)
# is hashed as text instead.
EARLY_STAMPS = $(FLOW_WORK)/stamps
EARLY_COMMON = flow/config.mk flow/sdc/gaillac_rtr.sdc /opt/signoff/sdc.tcl \
	$(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk $(FLOW_HOME)/scripts/*.sh) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/*.mk $(FLOW_HOME)/platforms/asap7/*.tcl)
SYNTH_INPUTS = $(DESIGN_JSON) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOORPLAN_INPUTS = $(EARLY_STAMPS)/synth.sha256 $(addprefix flow/scripts/,read_constraints.tcl pins.tcl \
	scan_swap.tcl macros.tcl check_macros.tcl pdn.tcl check_grid.tcl)
PLACE_INPUTS = $(EARLY_STAMPS)/floorplan.sha256 $(addprefix flow/scripts/,read_constraints.tcl \
	scan_stitch.tcl repair_setup.tcl)
EARLY_LATER_synth = 1_ 2_ 3_ 4_ 5_ 6_
EARLY_LATER_floorplan = 2_ 3_ 4_ 5_ 6_
EARLY_LATER_place = 3_ 4_ 5_ 6_
STAMPS_LATER_synth = synth floorplan place cts route final
STAMPS_LATER_floorplan = floorplan place cts route final
STAMPS_LATER_place = place cts route final

# $(1) stage, $(2) inputs, $(3) result, $(4) results prefix, $(5) ORFS target
define early_stage
	@mkdir -p $(EARLY_STAMPS)
	@for input in $(2); do \
		if [ ! -f $$input ]; then echo "$(1): FAIL, input $$input is missing"; exit 1; fi; \
	done
	@hash=$$( { sha256sum $(2) $(EARLY_COMMON); openroad -version; yosys -V; \
		echo 'threads $(FLOW_THREADS) dont_use $(FLOW_DONT_USE)'; } | sha256sum | cut -c1-64 ); \
	stamp=$(EARLY_STAMPS)/$(1).sha256; \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged ($$(echo $$hash | cut -c1-12)), keeping $(3)"; \
		for file in $$(ls $(FLOW_RESULTS)/$(4)* | LC_ALL=C sort); do touch $$file; done; \
	else \
		echo "$(1): inputs changed or no stamp, running from $(1) in $(FLOW_WORK) with $(FLOW_THREADS) threads"; \
		for prefix in $(EARLY_LATER_$(1)); do rm -f $(FLOW_RESULTS)/$$prefix*; done; \
		for later in $(STAMPS_LATER_$(1)); do rm -f $(EARLY_STAMPS)/$$later.sha256; done; \
		start=$$(date +%s); \
		$(ORFS) $(5) || exit 1; \
		echo $$hash > $$stamp; \
		echo "$(1): done in $$(( ($$(date +%s) - start) / 60 )) min"; \
	fi
endef

# Synthesize and check the constraints in every mode
synth: flow-vars
	$(call early_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,1_,synth)
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/constraints.checked

check-constraints: $(FLOW_RESULTS)/constraints.checked

$(FLOW_RESULTS)/constraints.checked: $(FLOW_RESULTS)/1_synth.odb flow/sdc/gaillac_rtr.sdc flow/scripts/check_constraints.tcl
	for mode in func shift flow; do \
		MODE=$$mode FLOW_DESIGN=$(FLOW_RESULTS)/1_synth.odb $(FLOW_OPENROAD) flow/scripts/check_constraints.tcl || exit 1; \
	done
	touch $@

# Floorplan, macros, taps and power grid
floorplan: synth
	$(call early_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,2_,floorplan)

# Global placement, scan stitching, repair and detailed placement
place: floorplan
	$(call early_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,3_,place)

# Time the placed design at the slow corner, estimate congestion and draw it
place-report: flow-vars
	MODE=func FLOW_DESIGN=$(FLOW_RESULTS)/3_place.odb FLOW_REPORT_DIR=$(FLOW_WORK)/reports/place \
		$(FLOW_OPENROAD) flow/scripts/report_place.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$(FLOW_RESULTS)/3_place.odb FLOW_IMAGE=$(FLOW_WORK)/reports/place/placed.png \
		$(FLOW_OPENROAD) flow/scripts/save_image.tcl

# Draw the placed design with each unit in its own colour:
# make place-picture PLACE_PICTURE=runs/NAME.png
PLACE_PICTURE ?= $(FLOW_WORK)/reports/place/units.png
PYTHON_EXE ?= python3
place-picture: flow-vars
	@mkdir -p $(FLOW_WORK)/reports/place
	FLOW_DESIGN=$(FLOW_RESULTS)/3_place.odb FLOW_UNITS=$(FLOW_WORK)/reports/place/units.txt \
		$(FLOW_OPENROAD) flow/scripts/save_units.tcl
	$(PYTHON_EXE) flow/scripts/draw_units.py $(FLOW_WORK)/reports/place/units.txt $(PLACE_PICTURE) 900

# Time a saved stage at one corner in the sign-off mode func, as sign-off
# does, with placement parasitics: make stage-timing STAGE=4_cts
STAGE ?= 4_cts
stage-timing: flow-vars
	@mkdir -p $(FLOW_WORK)/reports/timing
	for corner in slow fast; do \
		MODE=func STAGE_CORNER=$$corner STAGE_DESIGN=$(FLOW_RESULTS)/$(STAGE).odb \
			$(FLOW_OPENROAD) flow/scripts/stage_timing.tcl > $(FLOW_WORK)/reports/timing/$(STAGE)_$$corner.log 2>&1 || exit 1; \
		grep -v '^\[WARNING' $(FLOW_WORK)/reports/timing/$(STAGE)_$$corner.log | head -12; \
	done

# Give the worst paths of a saved stage with the place of their registers,
# the fanout and wire of each net and where their delay goes, at the slow
# corner: make path-geometry STAGE=3_place, and for a routed stage with its
# extracted parasitics, GEOMETRY_SPEF=path/to/6_final.spef as well
path-geometry: flow-vars
	@mkdir -p $(FLOW_WORK)/reports/timing
	MODE=func STAGE_CORNER=slow STAGE_DESIGN=$(FLOW_RESULTS)/$(STAGE).odb \
		$(FLOW_OPENROAD) flow/scripts/report_path_geometry.tcl > $(FLOW_WORK)/reports/timing/$(STAGE)_geometry.log 2>&1
	grep -v '^\[WARNING' $(FLOW_WORK)/reports/timing/$(STAGE)_geometry.log | grep '^path\|^loop\|^report_path_geometry\|data path'

# Time the vault's ready loop as if the vault were combinational, on a routed
# stage: make vault-loop STAGE_DESIGN=path/to/6_final.odb STAGE_SPEF=path/to/6_final.spef
vault-loop: flow-vars
	@mkdir -p $(FLOW_WORK)/reports/timing
	MODE=func STAGE_DESIGN=$(STAGE_DESIGN) STAGE_SPEF=$(STAGE_SPEF) \
		$(FLOW_OPENROAD) flow/scripts/vault_loop.tcl > $(FLOW_WORK)/reports/timing/vault_loop.log 2>&1; \
		status=$$?; grep '^vault_loop\|ERROR' $(FLOW_WORK)/reports/timing/vault_loop.log; exit $$status

# Stop after global placement and scan stitching, as continuous integration does
place-global: floorplan
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

# Constraints and taps of the placed design
FLOW_PLACED ?= $(FLOW_RESULTS)/3_place.odb
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early$(SIGNOFF_SUFFIX)

# Hold the placed design to the floorplan and scan targets
check-floorplan: flow-vars
	FLOW_DESIGN=$(FLOW_PLACED) $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl

# Show that the floorplan check and each stage check fail on a bad input
FLOW_FLOORPLAN = $(FLOW_RESULTS)/2_floorplan.odb
check-floorplan-bad: flow-vars
	@set -e; \
	expect_failure() { \
		if "$$@" > $(FLOW_WORK)/logs/bad_case.log 2>&1; then \
			echo "check-floorplan-bad: FAIL, the check passed $$case"; exit 1; \
		fi; \
		grep -h "FAIL\|ERROR" $(FLOW_WORK)/logs/bad_case.log | head -3 || true; \
		echo "check-floorplan-bad: the check failed on $$case as it should"; \
	}; \
	case=constraints_unmatched.sdc; expect_failure env MODE=func CHECK_SDC=tests/cases/$$case \
		FLOW_DESIGN=$(FLOW_RESULTS)/1_synth.odb $(FLOW_OPENROAD) flow/scripts/check_constraints.tcl; \
	case=constraints_clock_only.sdc; expect_failure env MODE=func CHECK_SDC=tests/cases/$$case \
		FLOW_DESIGN=$(FLOW_RESULTS)/1_synth.odb $(FLOW_OPENROAD) flow/scripts/check_constraints.tcl; \
	case=macro_overlap.tcl; expect_failure env FLOW_CASE=tests/cases/$$case FLOW_CHECK=flow/scripts/check_macros.tcl \
		FLOW_DESIGN=$(FLOW_FLOORPLAN) $(FLOW_OPENROAD) flow/scripts/run_check.tcl; \
	case=supply_cut.tcl; expect_failure env FLOW_CASE=tests/cases/$$case FLOW_CHECK=flow/scripts/check_grid.tcl \
		FLOW_DESIGN=$(FLOW_FLOORPLAN) $(FLOW_OPENROAD) flow/scripts/run_check.tcl; \
	checks/expect_failure.sh floorplan_spoiled "FAIL layers" "FAIL utilization" "FAIL macros" \
		"FAIL keep-outs" "FAIL pins" "FAIL chains" -- env FLOW_CASE=tests/cases/floorplan_spoiled.tcl \
		FLOW_DESIGN=$(FLOW_PLACED) $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl
