FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD ?= build

PARTITIONS = qle_bank qle_stats
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# SOURCE DATES
ifeq ($(MAKELEVEL),0)
$(info $(shell python3 scripts/source_dates.py $(BUILD) 2>&1 || echo "source dates: not restored"))
endif

# The platform's config.mk sets DONT_USE_CELLS after ours, so it goes on the
# command line. DFFHQx4 has no scan twin, and clock gates come only from
# qle_clock_gate.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

orfs = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/$(1)) \
	LOG_DIR=$(abspath $(BUILD)/$(1)/logs) \
	OBJECTS_DIR=$(abspath $(BUILD)/$(1)/objects) \
	REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
	RESULTS_DIR=$(abspath $(BUILD)/$(1)/results) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# Each corner's timing model is written in a session of its own.
view = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	RUN_LOG_NAME_STEM=7_views_$(2) VIEW_CORNER=$(2) \
	VIEW_SDC=$(abspath constraints/$(1)_views.sdc) VIEW_DIR=$(abspath $(BUILD)/$(1)/views)

.PHONY: $(foreach step,synth place cts grt route finish views check clean,$(addprefix $(step)-,$(PARTITIONS))) ci-flow

# PARTITION FLOW
$(addprefix synth-,$(PARTITIONS)): synth-%:
	$(call orfs,$*) synth

$(addprefix place-,$(PARTITIONS)): place-%:
	$(call orfs,$*) 3_3_place_gp

$(addprefix cts-,$(PARTITIONS)): cts-%:
	$(call orfs,$*) cts

$(addprefix grt-,$(PARTITIONS)): grt-%:
	$(call orfs,$*) grt

$(addprefix route-,$(PARTITIONS)): route-%:
	$(call orfs,$*) route

$(addprefix finish-,$(PARTITIONS)): finish-%:
	$(call orfs,$*) finish

# The views are written only when the partition's layout is newer, since the
# top's synthesis reads them and would otherwise run again after every
# partition sign-off. The GDS is copied last and so marks a complete set.
$(addprefix views-,$(PARTITIONS)): views-%: finish-%
	if [ ! -e $(BUILD)/$*/views/$*.gds ] || \
	   [ $(BUILD)/$*/results/6_final.gds -nt $(BUILD)/$*/views/$*.gds ]; then \
	  mkdir -p $(BUILD)/$*/views && \
	  $(call view,$*,slow) && \
	  $(call view,$*,typical) && \
	  $(call view,$*,fast) && \
	  cp $(BUILD)/$*/results/6_final.v $(BUILD)/$*/views/$*.v && \
	  cp $(BUILD)/$*/results/6_final.gds $(BUILD)/$*/views/$*.gds; \
	fi

$(addprefix check-,$(PARTITIONS)): check-%:
	DATABASE=$(BUILD)/$*/results/3_3_place_gp.odb $(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$(BUILD)/$*/results/3_3_place_gp.odb $(OPENROAD) scripts/vt_share.tcl

$(addprefix clean-,$(PARTITIONS)): clean-%:
	rm -rf $(BUILD)/$*

# CONTINUOUS INTEGRATION
# The bank is placed from a clean folder of its own, so that stale results
# of a longer run never stand in for this one.
ci-flow:
	rm -rf $(BUILD)/ci
	$(MAKE) BUILD=$(BUILD)/ci place-qle_bank check-qle_bank

# CHECKS OF EVERY LANDING
LEVELS = qle_bank qle_stats qle_top

.PHONY: ci ci-function ci-model ci-early $(addprefix ci-function-,$(LEVELS))

ci: ci-model ci-function ci-flow ci-early stamp-floor

ci-model:
	python3 -m pytest -q tests/model

ci-function: $(addprefix ci-function-,$(LEVELS))

ci-function-qle_bank ci-function-qle_stats: ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants

ci-function-qle_top:
	signoff run signoff/qle_top.toml --only lock,design,bench,coverage,mutants

# The top's netlist is built in the CI folder, so that it never replaces the
# top's own synthesis on the partitions' views.
ci-early: ci-flow synth-qle_stats
	signoff run signoff/qle_bank.toml --early $(BUILD)/ci/qle_bank/results/3_3_place_gp.odb
	signoff run signoff/qle_stats.toml --early $(BUILD)/qle_stats/results/1_2_yosys.v
	$(MAKE) BUILD=$(BUILD)/ci synth-blackbox-qle_top
	signoff run signoff/qle_top.toml --early $(BUILD)/ci/qle_top/results/1_2_yosys_blackbox.v

include flow/qle_top/top.mk
include scripts/checks.mk
include scripts/targets.mk
include scripts/flat.mk

# SIGN-OFF
# Every level is rebuilt from the RTL to GDS and judged whole. The partitions'
# runs go to folders of their own, which the top's levels check reads, so that
# the function runs of CI never replace them.
.PHONY: signoff $(addprefix signoff-,$(LEVELS))

signoff: $(addprefix signoff-,$(LEVELS)) scan-shift xcheck stamp-floor targets flat-timing

$(addprefix signoff-,$(PARTITIONS)): signoff-%: views-%
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$*-full

signoff-qle_top: signoff-qle_bank signoff-qle_stats
	$(MAKE) finish-qle_top
	signoff run signoff/qle_top.toml --out $(BUILD)/signoff/qle_top-full
