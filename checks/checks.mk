# Own checks outside sign-off

# The final layout is the ECO's (make eco); synthesis is the base flow's
CHECKS_RESULTS ?= build/flow/eco/results
CHECKS_VARS ?= build/flow/base/objects/vars.sh
XPROP_SYNTH_NETLIST ?= build/flow/base/results/1_2_yosys.v
XPROP_FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
SCAN_DESIGN ?= $(CHECKS_RESULTS)/6_final.odb
TARGETS_DESIGN ?= $(CHECKS_RESULTS)/6_final.odb
# The revision's sign-off name, which keys its open items in signoff/pending,
# and its utilization target, least and most in percent (44% for the base)
TARGETS_NAME ?= gaillac_rtr
TARGETS_UTILIZATION ?= 44 43.5 44.5
TARGETS_ENV = TARGETS_DESIGN=$(TARGETS_DESIGN) TARGETS_NAME=$(TARGETS_NAME) TARGETS_UTILIZATION='$(TARGETS_UTILIZATION)'

# Each revision's simulations work in a folder of their own, since both
# revisions' own checks can run at once (scripts/signoff_both.sh) on files of
# the same names
export CHECKS_WORK = build/checks/$(REVISION)

# Run openroad with the flow's library lists and wire settings
CHECKS_OPENROAD = bash -c 'test -f $(CHECKS_VARS) || { echo "checks: FAIL $(CHECKS_VARS) is missing, run make flow-vars"; exit 1; }; \
	set -a; source $(CHECKS_VARS); exec openroad -no_init -no_splash -threads 4 -exit "$$0"'

.PHONY: own-checks xprop-rtl xprop-synth xprop-final scan-shift targets pin-table-check
.PHONY: own-checks-bad xprop-bad scan-shift-bad targets-bad pin-table-bad

# Run every own check, going on past a failure
# A check that passes with items listed in signoff/pending ends OPEN.
own-checks:
	@mkdir -p $(CHECKS_WORK)/logs; \
	failed=""; open=""; \
	for check in xprop-rtl xprop-synth xprop-final scan-shift targets pin-table-check; do \
		log=$(CHECKS_WORK)/logs/$$check.log; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $$log 2>&1; then \
			if grep -q "^[a-z_-]*: OPEN" $$log; then open="$$open $$check"; fi; \
		else \
			failed="$$failed $$check"; \
		fi; \
		cat $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "own-checks: OPEN, passed with items listed in signoff/pending:$$open"; exit 0; fi; \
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
	$(TARGETS_ENV) $(CHECKS_OPENROAD) checks/targets/targets.tcl

# Pin order against the committed table
# Both revisions are held to the one document, since the drop keeps the base's
# pins. Only the tables are compared, because the title paragraph names the
# database that the document came from.
PIN_CHECK_DIR = build/checks/pin_table/$(REVISION)
pin-table-check:
	$(call pin_table_session,$(PIN_CHECK_DIR)/gaillac_rtr.pins.csv,$(PIN_CHECK_DIR)/pin_table.log,$(PIN_TABLE_DESIGN),PIN_TABLE_DOC=$(PIN_CHECK_DIR)/pin_order.rst $(if $(PIN_TABLE_CASE),PIN_TABLE_CASE=$(PIN_TABLE_CASE)))
	@test -f $(PIN_TABLE_DOC) || { echo "pin-table-check: FAIL, $(PIN_TABLE_DOC) is missing"; exit 1; }
	@sed -n '/^Edges$$/,$$p' $(PIN_TABLE_DOC) > $(PIN_CHECK_DIR)/committed.rst
	@sed -n '/^Edges$$/,$$p' $(PIN_CHECK_DIR)/pin_order.rst > $(PIN_CHECK_DIR)/generated.rst
	@test -s $(PIN_CHECK_DIR)/committed.rst || { echo "pin-table-check: FAIL, $(PIN_TABLE_DOC) has no Edges section"; exit 1; }
	@if ! diff $(PIN_CHECK_DIR)/committed.rst $(PIN_CHECK_DIR)/generated.rst > $(PIN_CHECK_DIR)/table.diff; then \
		echo "pin-table-check: committed rows (<) against $(PIN_TABLE_DESIGN) (>):"; \
		grep "^[<>]" $(PIN_CHECK_DIR)/table.diff | head -8; \
		echo "pin-table-check: FAIL, $$(grep -c '^>' $(PIN_CHECK_DIR)/table.diff) rows of $(PIN_TABLE_DESIGN) differ from $(PIN_TABLE_DOC), see $(PIN_CHECK_DIR)/table.diff"; \
		exit 1; \
	fi
	@echo "pin-table-check: PASS, $(PIN_TABLE_DESIGN) gives the table of $(PIN_TABLE_DOC)"

# Show that each own check fails on its bad input
own-checks-bad: xprop-bad scan-shift-bad targets-bad pin-table-bad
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
		env $(TARGETS_ENV) TARGETS_CASE=tests/cases/targets_spoiled.tcl \
		$(CHECKS_OPENROAD) checks/targets/targets.tcl
	@checks/expect_failure.sh targets-bad-row "FAIL slvt_share" "its row must be removed" -- \
		env $(TARGETS_ENV) TARGETS_PENDING=tests/cases/pending_met_target.txt \
		$(CHECKS_OPENROAD) checks/targets/targets.tcl

pin-table-bad:
	@checks/expect_failure.sh pin-table-bad "pin_table: case pin_moved moved tx2_valid" "pin-table-check: FAIL" -- \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-table-check PIN_TABLE_CASE=tests/cases/pin_moved.tcl
