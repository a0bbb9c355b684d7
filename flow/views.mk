# Hand-off views

# Write the drop's views from its own ECO results into a folder of their own
ifeq ($(REVISION),drop)
VIEWS_DIR ?= build/views/drop
VIEWS_RESULTS ?= build/flow/drop_eco/results
VIEWS_VARS ?= build/flow/drop/objects/vars.sh
endif

VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= build/flow/eco/results
VIEWS_VARS ?= build/flow/base/objects/vars.sh
VIEWS_DESIGN = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SDC = flow/sdc/gaillac_rtr.sdc
VIEWS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Pin the thread count, so that the views repeat from run to run
VIEWS_THREADS := 4
VIEWS_OPENROAD = bash -c 'set -a; source $(VIEWS_VARS); exec openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit "$$0"'

VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,gaillac_rtr.gds gaillac_rtr.lef gaillac_rtr.v gaillac_rtr.pg.v \
	gaillac_rtr.spef $(VIEWS_CORNERS:%=gaillac_rtr_%.lib) $(VIEWS_MODES:%=gaillac_rtr.%.sdc) gaillac_rtr.pins.csv)

.PHONY: views views-bad pin-table

# Write every view from the final database, then check that none is empty
views:
	@for input in $(VIEWS_DESIGN) $(VIEWS_RESULTS)/6_final.gds; do \
		test -f $$input || { echo "views: FAIL, $$input is missing"; exit 1; }; \
	done
	@test -f $(VIEWS_VARS) || { echo "views: FAIL, $(VIEWS_VARS) is missing, run make flow-vars$(if $(filter drop,$(REVISION)), REVISION=drop)"; exit 1; }
	@$(VIEWS_MAKE) -s $(VIEWS_FILES)
	@missing=""; \
	for view in $(VIEWS_FILES); do \
		test -s $$view || missing="$$missing $$view"; \
	done; \
	if [ -n "$$missing" ]; then echo "views: FAIL, missing or empty:$$missing"; exit 1; fi
	@ls -l $(VIEWS_FILES)
	@echo "views: PASS, $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# Run one view script, with its log in the views folder
# $(1) script, $(2) settings
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: running $(1) for $(notdir $@)"
	@start=$$(date +%s); \
	if ! env $(2) VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_SDC=$(VIEWS_SDC) VIEWS_FILE=$@ \
			$(VIEWS_OPENROAD) flow/scripts/$(1) > $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1; then \
		grep -h "FAIL\|ERROR\|Error" $(VIEWS_DIR)/logs/$(notdir $@).log | head -5; \
		echo "views: FAIL, $(1) stopped, see $(VIEWS_DIR)/logs/$(notdir $@).log"; \
		rm -f $@; exit 1; \
	fi; \
	grep -h "^views:" $(VIEWS_DIR)/logs/$(notdir $@).log; \
	echo "views: $(notdir $@) done in $$(( $$(date +%s) - start )) s"
endef

$(VIEWS_DIR)/gaillac_rtr.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	@echo "views: copying $< to $@"
	@cp $< $@

$(VIEWS_DIR)/gaillac_rtr.lef: $(VIEWS_DESIGN) flow/scripts/views_lef.tcl
	$(call views_session,views_lef.tcl)

$(VIEWS_DIR)/gaillac_rtr.v $(VIEWS_DIR)/gaillac_rtr.pg.v &: $(VIEWS_DESIGN) flow/scripts/views_netlist.tcl
	$(call views_session,views_netlist.tcl,VIEWS_PG_FILE=$(VIEWS_DIR)/gaillac_rtr.pg.v)

$(VIEWS_DIR)/gaillac_rtr.spef: $(VIEWS_DESIGN) flow/scripts/views_spef.tcl
	$(call views_session,views_spef.tcl)

# Time each corner and mode in a session of its own
VIEWS_TIMING_INPUTS = $(VIEWS_DESIGN) $(VIEWS_DIR)/gaillac_rtr.spef $(VIEWS_SDC) /opt/signoff/sdc.tcl \
	flow/scripts/views_corner.tcl

$(VIEWS_DIR)/gaillac_rtr_%.lib: $(VIEWS_TIMING_INPUTS) flow/scripts/views_liberty.tcl
	$(call views_session,views_liberty.tcl,MODE=func VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_SPEF=$(VIEWS_DIR)/gaillac_rtr.spef)

$(VIEWS_DIR)/gaillac_rtr.%.sdc: $(VIEWS_TIMING_INPUTS) flow/scripts/views_sdc.tcl
	$(call views_session,views_sdc.tcl,MODE=$* VIEWS_CORNER=SS VIEWS_SPEF=$(VIEWS_DIR)/gaillac_rtr.spef)

# Pin order table
# The table takes seconds, so it is written again on every call, and a table
# left by make pin-table from another database never passes for this one.
PIN_TABLE_DESIGN ?= $(VIEWS_DESIGN)
PIN_TABLE_DOC = doc/pin_order.rst
PIN_TABLE_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# Run the pin table script on a database
# $(1) table, $(2) log, $(3) database, $(4) settings
define pin_table_session
	@mkdir -p $(dir $(1)) $(dir $(2))
	@echo "pin_table: reading $(3) for $(1)"
	@test -f $(3) || { echo "pin_table: FAIL, $(3) is missing"; exit 1; }
	@if ! env $(4) VIEWS_DESIGN=$(3) VIEWS_FILE=$(1) $(PIN_TABLE_OPENROAD) flow/scripts/pin_table.tcl > $(2) 2>&1; then \
		grep -h "FAIL\|ERROR\|Error" $(2) | head -5; \
		echo "pin_table: FAIL, the script stopped, see $(2)"; \
		rm -f $(1); exit 1; \
	fi
	@grep -h "^pin_table:" $(2) | grep -v "reading"
endef

.PHONY: $(VIEWS_DIR)/gaillac_rtr.pins.csv
$(VIEWS_DIR)/gaillac_rtr.pins.csv:
	$(call pin_table_session,$@,$(VIEWS_DIR)/logs/$(notdir $@).log,$(VIEWS_DESIGN))

# Write the views' table and, for the base, the document
# The drop's pins are the base's, so its table is checked against the base's
# document (make pin-table-check REVISION=drop) and never written into it.
pin-table:
	$(call pin_table_session,$(VIEWS_DIR)/gaillac_rtr.pins.csv,$(VIEWS_DIR)/logs/pin-table.log,$(PIN_TABLE_DESIGN),$(if $(filter base,$(REVISION)),PIN_TABLE_DOC=$(PIN_TABLE_DOC)))

# Show that the views fail without a final database
views-bad:
	@mkdir -p build/views-bad/results
	@checks/expect_failure.sh views-bad "views: FAIL, build/views-bad/results/6_final.odb is missing" -- \
		$(VIEWS_MAKE) views VIEWS_RESULTS=build/views-bad/results VIEWS_DIR=build/views-bad
