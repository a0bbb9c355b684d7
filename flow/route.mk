# Clock tree, routing and sign-off targets

FLOW_WORK ?= build/flow/base
FLOW_RESULTS ?= $(FLOW_WORK)/results
FLOW_THREADS ?= 8
# The clock tree, routing and final stages take 12 of the machine's 15
# cores and leave 3 for the other revision's lighter stages beside them. Results
# repeat exactly only at one thread count, so it is pinned here.
ROUTE_THREADS ?= 12
SIGNOFF_CONFIG ?= signoff/gaillac_rtr.toml
ROUTE_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_route.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) \
	LOG_DIR=$(CURDIR)/$(FLOW_WORK)/logs \
	REPORTS_DIR=$(CURDIR)/$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(CURDIR)/$(FLOW_WORK)/objects \
	NUM_CORES=$(ROUTE_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(DESIGN_VERILOG)

# Stage inputs
# A stage runs again when the sha256 of its inputs differs from its stamp, so
# a fresh checkout with new file dates rebuilds nothing that is unchanged.
# The make fragments are not hashed as files, so that a new target or comment
# keeps the build; what they pass to the stock flow (threads, cells kept out)
# is hashed as text instead.
ROUTE_STAMPS = $(FLOW_WORK)/stamps
ROUTE_COMMON = flow/config.mk flow/config_route.mk flow/sdc/gaillac_rtr.sdc \
	/opt/signoff/sdc.tcl $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl) \
	$(FLOW_HOME)/platforms/asap7/config.mk
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
	flow/scripts/cts.tcl flow/scripts/remove_dangling_ties.tcl flow/scripts/post_cts.tcl flow/scripts/clock_branches.tcl \
	flow/scripts/scan_reorder.tcl \
	flow/scripts/clock_arrivals.tcl flow/scripts/clock_report.tcl
AXI_INPUTS = $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
	flow/scripts/axi_hold.tcl flow/scripts/axi_slack.tcl flow/scripts/axi_repair.tcl flow/scripts/one_corner.tcl \
	flow/scripts/axi_common.tcl
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/scripts/global_route.tcl \
	flow/scripts/global_route_post.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	flow/scripts/final_layers.tcl flow/scripts/final_timing.tcl flow/scripts/clock_arrivals.tcl \
	flow/scripts/clock_report.tcl

# Run one stage unless its inputs are unchanged
# $(1) stage, $(2) inputs, $(3) result, $(4) command, $(5) settings for the stamp
define run_command
	@mkdir -p $(ROUTE_STAMPS)
	@for input in $(2); do \
		if [ ! -f $$input ]; then echo "$(1): FAIL, input $$input is missing"; exit 1; fi; \
	done
	@hash=$$( { sha256sum $(2) $(ROUTE_COMMON); openroad -version; \
		echo 'threads $(ROUTE_THREADS) dont_use $(FLOW_DONT_USE)$(if $(5), $(5))'; } | sha256sum | cut -c1-64 ); \
	stamp=$(ROUTE_STAMPS)/$(1).sha256; \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged ($$(echo $$hash | cut -c1-12)), keeping $(3)"; \
	else \
		rm -f $$stamp; \
		echo "$(1): running in $(FLOW_WORK) with $(ROUTE_THREADS) threads"; \
		start=$$(date +%s); \
		$(4) || exit 1; \
		echo $$hash > $$stamp; \
		echo "$(1): done in $$(( ($$(date +%s) - start) / 60 )) min"; \
	fi
endef

# $(4) ORFS targets
run_stage = $(call run_command,$(1),$(2),$(3),$(ROUTE_ORFS) $(4))

.PHONY: cts grt route final eco eco-prune eco-stage eco-clock-stage eco-vt-stage signoff signoff-revision signoff-check check-macro-clock route-checks-bad check-memory check-memory-both check-route-malloc

# A detailed route takes 34 to 42 GiB and a sign-off run 25 to 31 GB. When
# both revisions are built side by side they take turns on this lock, so that
# the machine's 47 GiB holds one of them at a time.
HEAVY_LOCK = flock $(CURDIR)/build/heavy.lock
# A sign-off run peaks at about 25 GB in its routing rules check, and two of
# them side by side ran the machine out of memory (run p15's base, whose
# rules check the kernel stopped), so sign-off runs take the lock one at a
# time too and never run beside a route or each other.
SIGNOFF_LOCK = flock $(CURDIR)/build/heavy.lock

# Build the clock tree and repair timing at both corners, then repair the
# AXI paths' hold one corner and one mode at a time, in a stage of its own
AXI_HOLD = run RUN_SCRIPT=$(CURDIR)/flow/scripts/axi_hold.tcl RUN_LOG_NAME_STEM=4_2_axi_hold \
	STAGE_INPUT=$(CURDIR)/$(FLOW_RESULTS)/4_1_cts.odb STAGE_DESIGN=$(CURDIR)/$(FLOW_RESULTS)/4_cts.odb
cts:
	$(call run_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_1_cts.odb,do-cts)
	$(call run_stage,axi,$(AXI_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(AXI_HOLD))
	$(ROUTE_MAKE) check-macro-clock MACRO_CLOCK_STAGE=4_cts

# Route globally
grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,do-5_1_grt)

# The detailed route's memory allocator
# Every detailed route (the base flow's and each ECO stage's) runs with
# jemalloc preloaded in place of glibc's malloc. With glibc's, the router's
# resident memory stayed near its peak between iterations, when no worker
# runs, and the ECO's route peaked at 46.7 GiB (doc/flow.rst, section
# "Memory of the detailed route"). The library comes from Debian's package
# libjemalloc2, which check-route-malloc installs when it is missing.
DRT_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
DRT_MALLOC_CONF ?= background_thread:true
DRT_ENV = env LD_PRELOAD=$(DRT_MALLOC) MALLOC_CONF=$(DRT_MALLOC_CONF)
DRT_SETTINGS = malloc $(notdir $(DRT_MALLOC)) $(DRT_MALLOC_CONF)
export DRT_MALLOC DRT_MALLOC_CONF

# Route in detail, then fill the rows
# A detailed route takes 34 to 42 GiB, so it waits for the lock (see signoff-check).
route: grt
	@mkdir -p build
	$(ROUTE_MAKE) check-memory
	$(ROUTE_MAKE) check-route-malloc
	$(call run_command,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(HEAVY_LOCK) $(DRT_ENV) $(ROUTE_ORFS) do-5_2_route \
		&& $(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,$(DRT_SETTINGS))

# Extract, report and stream the GDS
final: route
	$(call run_stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,do-finish do-gds)
	$(ROUTE_MAKE) check-macro-clock MACRO_CLOCK_STAGE=6_final \
		FLOW_SPEF=$(CURDIR)/$(FLOW_RESULTS)/6_final.spef

# Repair the last slew and hold violations on the routed database, in a work
# folder of its own, at both corners (flow/scripts/eco.tcl) and then one
# corner and mode at a time with the AXI paths (flow/scripts/eco_axi.tcl),
# then route, fill, extract, report and stream as the base flow does.
# Two rounds: the first starts from the base flow's extraction. Its sizing
# judges the nets it changes with the global route's estimate, which on run
# p12 read 13.8 ps better than their extraction after routing (+4.1 ps
# estimated, -9.7 ps signed off). The second round starts from the first
# round's extraction, so only the nets that it changes itself are estimated,
# and it sizes to 15 ps of margin to cover that estimate. A third stage swaps
# the threshold voltage of cells on what setup misses remain, without
# routing, in the work folder whose results are signed off (run p15's second
# round read -5.0 ps at SS on its own extraction, as sign-off did, against
# +3.1 ps estimated; run d5's -8.3 ps against +15.2).
ECO_WORK ?= build/flow/eco
ECO_SOURCE ?= build/flow/base/results
ECO_FIRST = $(ECO_WORK)1
ECO_SECOND = $(ECO_WORK)2
ECO_SECOND_MARGIN = 15
# The clock ECO after the second round moves register clock pins over this
# slew at TT (sign-off's limit is 60 ps there) to a nearer leaf net whose
# output arrival is within the tolerance of the pin's own clock arrival
ECO_CLOCK = $(ECO_WORK)_clock
ECO_CLOCK_SLEW = 50
ECO_CLOCK_TOLERANCE = 20
# The threshold-voltage swap after the clock ECO aims at this setup margin
# at SS, and accepts less, down to 0, where the worst path has no cell left
# to swap
ECO_VT_MARGIN = 3
ECO_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_SOURCE)/6_final.spef \
	$(addprefix flow/scripts/,eco_route.sh eco.tcl eco_axi.tcl eco_common.tcl axi_common.tcl eco_spef.py eco_unroute.tcl) \
	$(filter flow/scripts/%,$(FINAL_INPUTS))
ECO_ROUTE = ECO_SOURCE=$(CURDIR)/$(ECO_SOURCE) ECO_LOGS=$(CURDIR)/$(FLOW_WORK)/logs ECO_LOCK=$(CURDIR)/build/heavy.lock \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_RESULTS=$(CURDIR)/$(FLOW_RESULTS) flow/scripts/eco_route.sh $(ROUTE_ORFS)
eco: final
	$(ROUTE_MAKE) check-memory
	$(ROUTE_MAKE) check-route-malloc
	$(ROUTE_MAKE) eco-stage FLOW_WORK=$(ECO_FIRST) ECO_SETUP_MARGIN=5
	$(ROUTE_MAKE) eco-stage FLOW_WORK=$(ECO_SECOND) ECO_SOURCE=$(ECO_FIRST)/results \
		ECO_SETUP_MARGIN=$(ECO_SECOND_MARGIN)
	$(ROUTE_MAKE) eco-prune ECO_PRUNE=$(ECO_FIRST)
	$(ROUTE_MAKE) eco-clock-stage FLOW_WORK=$(ECO_CLOCK) ECO_SOURCE=$(ECO_SECOND)/results
	$(ROUTE_MAKE) eco-prune ECO_PRUNE=$(ECO_SECOND)
	$(ROUTE_MAKE) eco-vt-stage FLOW_WORK=$(ECO_WORK) ECO_SOURCE=$(ECO_CLOCK)/results
	$(ROUTE_MAKE) eco-prune ECO_PRUNE=$(ECO_CLOCK)
	$(ROUTE_MAKE) check-macro-clock FLOW_WORK=$(ECO_WORK) MACRO_CLOCK_STAGE=6_final \
		FLOW_SPEF=$(CURDIR)/$(ECO_WORK)/results/6_final.spef

# Remove the intermediate databases of the ECO's earlier stages
# A routed stage keeps up to seven copies of its 1.9 GB database (about
# 11 GB), and three such stages for each revision outgrow the machine's
# disk beside the other results. A stage's stamp
# looks only at its 6_final results, which the next stage reads, so these
# go once the next stage has ended. A route restarted with ECO_FROM_ROUTE=1
# needs them, which is done only inside a stage that stopped.
ECO_INTERMEDIATE = 5_0_eco_input.odb 5_0_eco_repair.odb 5_1_grt.odb 5_2_route.odb \
	5_3_fillcell.odb 5_route.odb 6_1_fill.odb 6_1_merged.gds
ECO_PRUNE ?= $(ECO_FIRST) $(ECO_SECOND) $(ECO_CLOCK)
eco-prune:
	@for folder in $(ECO_PRUNE); do \
		for file in $(ECO_INTERMEDIATE); do rm -f $$folder/results/$$file; done; \
		echo "eco-prune: kept only the final results in $$folder"; \
	done

# Check that the detailed route's allocator is there, installing it if not
# It fails where the library is still missing, as with DRT_MALLOC set to a
# file that does not exist, rather than route with glibc's malloc.
check-route-malloc:
	@if [ ! -f $(DRT_MALLOC) ] && [ "$(DRT_MALLOC)" = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 ]; then \
		apt-get update && apt-get install -y libjemalloc2; \
	fi; \
	if [ ! -f $(DRT_MALLOC) ]; then \
		echo "check-route-malloc: FAIL, $(DRT_MALLOC) is missing (Debian package libjemalloc2)"; \
		exit 1; \
	fi; \
	echo "check-route-malloc: detailed routes preload $(DRT_MALLOC) with MALLOC_CONF=$(DRT_MALLOC_CONF)"

# Check memory and swap before the routes
# With jemalloc the detailed routes of runs p16 and d6 peaked at up to
# 41.4 GiB at 12 threads (the drop's second ECO round and clock stage), and
# the system took about 1 GiB beside them. One revision's stages run one at a
# time, so that nothing else runs beside its routes: MEMORY_NEEDED_GIB, 42.4
# rounded up. Both revisions built side by side (make signoff without
# REVISION) put a stage of the other revision beside each route, up to
# 6.3 GiB (the final report; an ECO repair session took 5.5):
# MEMORY_BOTH_GIB, 48.6 rounded up. A machine with less fails here instead of
# hours later in a route (doc/flow.rst, section "Memory of the detailed route").
MEMORY_NEEDED_GIB ?= 43
MEMORY_BOTH_GIB ?= 49
MEMINFO ?= /proc/meminfo
MEMORY_TOTAL = awk '/^(MemTotal|SwapTotal):/ { sum += $$2 } END { print int(sum / 1048576) }' $(MEMINFO)
check-memory:
	@total=$$($(MEMORY_TOTAL)); \
	if [ "$${total:-0}" -lt $(MEMORY_NEEDED_GIB) ]; then \
		echo "check-memory: FAIL, memory and swap are $${total:-0} GiB, one revision's detailed routes need $(MEMORY_NEEDED_GIB) (doc/flow.rst)"; \
		exit 1; \
	fi; \
	echo "check-memory: $$total GiB of memory and swap, $(MEMORY_NEEDED_GIB) needed"

# Tell whether both revisions can be built side by side
# It exits with 1 below MEMORY_BOTH_GIB, and make signoff then builds and signs
# off the revisions one after the other.
check-memory-both:
	@total=$$($(MEMORY_TOTAL)); \
	if [ "$${total:-0}" -lt $(MEMORY_BOTH_GIB) ]; then \
		echo "check-memory-both: memory and swap are $${total:-0} GiB, under the $(MEMORY_BOTH_GIB) that both revisions side by side need"; \
		exit 1; \
	fi; \
	echo "check-memory-both: $$total GiB of memory and swap, $(MEMORY_BOTH_GIB) needed for both revisions side by side"

# The margin is part of the stage's stamp
eco-stage:
	$(call run_command,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ECO_ROUTE),setup margin $(ECO_SETUP_MARGIN) ps $(DRT_SETTINGS))

# Move clock pins over the slew target to nearer leaf nets and route them
# (flow/scripts/eco_clock.sh); with no pin over the target the second round's
# results pass unchanged
ECO_CLOCK_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_SOURCE)/6_final.spef \
	$(addprefix flow/scripts/,eco_clock.sh eco_clock.tcl eco_route.sh eco_common.tcl clock_arrivals.tcl eco_spef.py eco_unroute.tcl) \
	$(filter flow/scripts/%,$(FINAL_INPUTS))
ECO_CLOCK_ROUTE = CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW) CLOCK_ARRIVAL_TOLERANCE=$(ECO_CLOCK_TOLERANCE) \
	ECO_SOURCE=$(CURDIR)/$(ECO_SOURCE) ECO_LOGS=$(CURDIR)/$(FLOW_WORK)/logs ECO_LOCK=$(CURDIR)/build/heavy.lock \
	ECO_RESULTS=$(CURDIR)/$(FLOW_RESULTS) flow/scripts/eco_clock.sh $(ROUTE_ORFS)
eco-clock-stage:
	$(call run_command,eco_clock,$(ECO_CLOCK_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ECO_CLOCK_ROUTE),clock slew target $(ECO_CLOCK_SLEW) ps tolerance $(ECO_CLOCK_TOLERANCE) ps $(DRT_SETTINGS))

# Swap cells on the last setup misses to SLVT on the clock ECO's routed
# database, without routing (flow/scripts/eco_vt.sh); its results are the
# ones signed off
ECO_VT_INPUTS = $(ECO_SOURCE)/6_final.odb $(ECO_SOURCE)/6_final.sdc $(ECO_SOURCE)/6_final.spef \
	$(ECO_SOURCE)/6_final.gds $(addprefix flow/scripts/,eco_vt.sh eco_vt.tcl axi_common.tcl) \
	$(filter flow/scripts/%,$(FINAL_INPUTS))
ECO_VT = ECO_SOURCE=$(CURDIR)/$(ECO_SOURCE) ECO_LOGS=$(CURDIR)/$(FLOW_WORK)/logs \
	ECO_RESULTS=$(CURDIR)/$(FLOW_RESULTS) ECO_VT_MARGIN=$(ECO_VT_MARGIN) flow/scripts/eco_vt.sh $(ROUTE_ORFS)
eco-vt-stage:
	$(call run_command,eco_vt,$(ECO_VT_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(ECO_VT),setup margin $(ECO_VT_MARGIN) ps)

# Hold the macro clock offset of a saved stage
MACRO_CLOCK_STAGE ?= 6_final
check-macro-clock:
	$(ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_macro_clock.tcl \
		RUN_LOG_NAME_STEM=check_macro_clock_$(MACRO_CLOCK_STAGE) \
		MACRO_CLOCK_STAGE=$(MACRO_CLOCK_STAGE) $(if $(FLOW_SPEF),FLOW_SPEF=$(FLOW_SPEF)) \
		$(if $(FLOW_CASE),FLOW_CASE=$(CURDIR)/$(FLOW_CASE))

# Show that the macro clock check fails on a late macro clock
route-checks-bad:
	@if $(ROUTE_MAKE) check-macro-clock MACRO_CLOCK_STAGE=4_cts \
			FLOW_CASE=tests/cases/macro_clock_late.tcl > $(FLOW_WORK)/logs/route_bad_case.log 2>&1; then \
		echo "route-checks-bad: FAIL, the macro clock check passed macro_clock_late.tcl"; exit 1; \
	fi
	@grep -h "FAIL" $(FLOW_WORK)/logs/route_bad_case.log | head -3
	@echo "route-checks-bad: the macro clock check failed on macro_clock_late.tcl as it should"

# Rebuild both revisions to GDS through the ECO, then run sign-off and the
# project's own checks on each and write its views (REVISION=base or drop on
# the command line takes one; SIGNOFF_ARGS=--record adds each run to
# runs/signoff.csv). Both revisions are built side by side where
# check-memory-both passes, and one after the other where only check-memory
# does.
signoff: check-memory
ifeq ($(origin REVISION),command line)
	$(ROUTE_MAKE) signoff-revision
else
	scripts/signoff_both.sh $(ROUTE_MAKE) $(if $(SIGNOFF_ARGS),SIGNOFF_ARGS='$(SIGNOFF_ARGS)')
endif

signoff-revision:
	$(ROUTE_MAKE) place
	$(ROUTE_MAKE) eco
	@status=0; \
	$(ROUTE_MAKE) signoff-check || status=1; \
	$(ROUTE_MAKE) views || status=1; \
	exit $$status

# Sign off the built layout and run the own checks, going on past a failure
signoff-check:
	@mkdir -p build
	@status=0; \
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	if $(ROUTE_MAKE) -pq __no_such_target__ 2>/dev/null | grep -q '^own-checks:'; then \
		$(ROUTE_MAKE) own-checks || status=1; \
	else \
		echo "signoff: FAIL, make has no own-checks target, so the project's own checks did not run"; \
		status=1; \
	fi; \
	exit $$status
