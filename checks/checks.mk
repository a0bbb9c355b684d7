# Own checks outside sign-off

# The final layout is the ECO's (make eco); synthesis is the base flow's
CHECKS_RESULTS ?= build/flow/eco/results
CHECKS_VARS ?= build/flow/base/objects/vars.sh
XPROP_SYNTH_NETLIST ?= build/flow/base/results/1_2_yosys.v
XPROP_FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_DESIGN ?= $(CHECKS_RESULTS)/6_final.odb
TARGETS_DESIGN ?= $(CHECKS_RESULTS)/6_final.odb

# Run openroad with the flow's library lists and wire settings
CHECKS_OPENROAD = bash -c 'test -f $(CHECKS_VARS) || { echo "checks: FAIL $(CHECKS_VARS) is missing, run make flow-vars"; exit 1; }; \
	set -a; source $(CHECKS_VARS); exec openroad -no_init -no_splash -threads 4 -exit "$$0"'

.PHONY: own-checks xprop-rtl xprop-synth xprop-final scan-shift targets
.PHONY: own-checks-bad xprop-bad scan-shift-bad targets-bad

# Run every own check, going on past a failure
own-checks:
	@failed=""; \
	for check in xprop-rtl xprop-synth xprop-final scan-shift targets; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Four-state reset check on the RTL and the netlists
xprop-rtl:
	checks/xprop/run_xprop.sh rtl

xprop-synth:
	checks/xprop/run_xprop.sh $(XPROP_SYNTH_NETLIST)

xprop-final:
	checks/xprop/run_xprop.sh $(XPROP_FINAL_NETLIST)

# Scan shift through every chain
scan-shift:
	checks/scan_shift/run_scan_shift.sh $(SCAN_DESIGN)

# Targets that sign-off does not judge
targets:
	@test -f $(TARGETS_DESIGN) || { echo "targets: FAIL $(TARGETS_DESIGN) does not exist"; exit 1; }
	TARGETS_DESIGN=$(TARGETS_DESIGN) $(CHECKS_OPENROAD) checks/targets/targets.tcl

# Show that each own check fails on its bad input
own-checks-bad: xprop-bad scan-shift-bad targets-bad
	@echo "own-checks-bad: every check failed on its bad input"

xprop-bad:
	@checks/expect_failure.sh xprop-bad "xprop: FAIL tx2_valid unknown" -- \
		checks/xprop/run_xprop.sh tests/cases/xprop_unreset_valid.v

scan-shift-bad:
	@checks/expect_failure.sh scan-shift-bad "scan_shift: FAIL chain 3 scan_out is still unknown" -- \
		checks/scan_shift/run_scan_shift.sh $(SCAN_DESIGN) tests/cases/scan_chain_loop.tcl

targets-bad:
	@test -f $(TARGETS_DESIGN) || { echo "targets-bad: FAIL $(TARGETS_DESIGN) does not exist"; exit 1; }
	@checks/expect_failure.sh targets-bad "FAIL slvt_share" -- \
		env TARGETS_DESIGN=$(TARGETS_DESIGN) TARGETS_CASE=tests/cases/targets_spoiled.tcl \
		$(CHECKS_OPENROAD) checks/targets/targets.tcl
