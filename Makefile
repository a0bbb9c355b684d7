# Gaillac-RTR build

SIGNOFF_CONFIG := signoff/gaillac_rtr.toml

-include flow/drop.mk

.PHONY: bench function ci

# Check the RTL and run the testbench
bench: $(REVISION_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench$(SIGNOFF_SUFFIX)

# Add coverage and mutants to the bench
function: $(REVISION_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function$(SIGNOFF_SUFFIX)

# Run what continuous integration runs
ci:
	scripts/ci.sh

-include model/model.mk
-include flow/flow.mk
-include flow/route.mk
-include checks/checks.mk
-include flow/views.mk
