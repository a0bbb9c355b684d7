# Gaillac-RTR build

SIGNOFF_CONFIG := signoff/gaillac_rtr.toml

.PHONY: bench

# Check the RTL and run the testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

-include model/model.mk
-include flow/flow.mk
