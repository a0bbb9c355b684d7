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
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Run a script in openroad with the flow's settings
FLOW_VARS = $(FLOW_WORK)/objects/vars.sh
FLOW_OPENROAD = bash -c 'set -a; source $(FLOW_VARS); exec openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit "$$0"'

.PHONY: place-global synth floorplan place early check-constraints check-floorplan check-floorplan-bad place-report flow-vars

flow-vars:
	$(ORFS) vars PRESERVE_PATHS=1

# Synthesize and check the constraints in every mode
synth: flow-vars
	$(ORFS) synth
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/constraints.checked

check-constraints: $(FLOW_RESULTS)/constraints.checked

$(FLOW_RESULTS)/constraints.checked: $(FLOW_RESULTS)/1_synth.odb flow/sdc/gaillac_rtr.sdc flow/scripts/check_constraints.tcl
	for mode in func shift flow; do \
		MODE=$$mode FLOW_DESIGN=$(FLOW_RESULTS)/1_synth.odb $(FLOW_OPENROAD) flow/scripts/check_constraints.tcl || exit 1; \
	done
	touch $@

# Floorplan, macros, taps and power grid
floorplan: synth
	$(ORFS) floorplan

# Global placement, scan stitching, repair and detailed placement
place: floorplan
	$(ORFS) place

# Time the placed design at the slow corner, estimate congestion and draw it
place-report: flow-vars
	MODE=func FLOW_DESIGN=$(FLOW_RESULTS)/3_place.odb FLOW_REPORT_DIR=$(FLOW_WORK)/reports/place \
		$(FLOW_OPENROAD) flow/scripts/report_place.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DESIGN=$(FLOW_RESULTS)/3_place.odb FLOW_IMAGE=$(FLOW_WORK)/reports/place/placed.png \
		$(FLOW_OPENROAD) flow/scripts/save_image.tcl

# Stop after global placement and scan stitching, as continuous integration does
place-global: floorplan
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

# Constraints and taps of the placed design
FLOW_PLACED ?= $(FLOW_RESULTS)/3_place.odb
early:
	signoff run signoff/gaillac_rtr.toml --early $(FLOW_PLACED) --out build/signoff/early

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
	case=floorplan_spoiled.tcl; expect_failure env FLOW_CASE=tests/cases/$$case \
		FLOW_DESIGN=$(FLOW_PLACED) $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl
