# Murphi models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_CASES := $(sort $(wildcard tests/cases/model/*.sed))
DROP_MODEL_CASES := $(filter tests/cases/model/allocator_drop-%,$(MODEL_CASES))
BASE_MODEL_CASES := $(filter-out $(DROP_MODEL_CASES),$(MODEL_CASES))
DROP_MODEL_VARIANTS := vault 16to1 1to16 vault-16to1

export MODEL_BUILD MODEL_THREADS MODEL_SECONDS

.PHONY: model model-tool

# Install the model checker when it is missing
model-tool:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	@rumur --version

ifeq ($(REVISION),drop)
# Allocation model of the drop, as eco/30-drop-model.patch leaves it in the copy
DROP_MODEL = $(DROP_COPY)/model/allocator.m

# Check the drop's allocation model at each weight setting, then its bad variants
model: model-tool drop-copy
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	model/run.sh allocator_drop $(DROP_MODEL) pass || status=1; \
	for variant in $(DROP_MODEL_VARIANTS); do \
	  model/run.sh allocator_drop-$$variant $(DROP_MODEL) pass model/allocator_drop-$$variant.sed || status=1; \
	done; \
	for patch in $(DROP_MODEL_CASES); do \
	  name=$$(basename $$patch .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$patch); \
	  if [ -z "$$expect" ]; then echo "model $$name: FAIL (no expected error in $$patch)"; status=1; continue; fi; \
	  model/run.sh $$name $(DROP_MODEL) "$$expect" $$patch || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "MODEL PASS"; else echo "MODEL FAIL"; fi; \
	exit $$status
else
# Check both models, then show that every bad variant fails
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	model/run.sh credit model/credit.m pass || status=1; \
	model/run.sh credit-classes model/credit.m pass model/credit-classes.sed || status=1; \
	model/run.sh allocator model/allocator.m pass || status=1; \
	for patch in $(BASE_MODEL_CASES); do \
	  name=$$(basename $$patch .sed); \
	  base=model/$${name%%-*}.m; \
	  expect=$$(sed -n 's/^# expect: //p' $$patch); \
	  if [ -z "$$expect" ]; then echo "model $$name: FAIL (no expected error in $$patch)"; status=1; continue; fi; \
	  model/run.sh $$name $$base "$$expect" $$patch || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "MODEL PASS"; else echo "MODEL FAIL"; fi; \
	exit $$status
endif
