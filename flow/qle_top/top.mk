# PARTITION VIEWS
# The top reads the views that make views-qle_bank and views-qle_stats
# write. Point these stems at another folder to place the top against
# earlier views.
BANK_VIEW ?= $(BUILD)/qle_bank/views/qle_bank
STATS_VIEW ?= $(BUILD)/qle_stats/views/qle_stats

top_orfs = $(call orfs,qle_top) \
	BANK_VIEW=$(abspath $(BANK_VIEW)) \
	STATS_VIEW=$(abspath $(STATS_VIEW))
top_results = $(BUILD)/qle_top/results
top_reports = $(BUILD)/qle_top/reports

.PHONY: synth-qle_top floorplan-qle_top place-qle_top cts-qle_top grt-qle_top
.PHONY: route-qle_top finish-qle_top step-qle_top bumps-qle_top
.PHONY: timing-qle_top congestion-qle_top image-qle_top check-qle_top clean-qle_top
.PHONY: synth-blackbox-qle_top

# TOP FLOW
synth-qle_top:
	$(top_orfs) synth

floorplan-qle_top:
	$(top_orfs) floorplan

place-qle_top:
	$(top_orfs) place

cts-qle_top:
	$(top_orfs) cts

# The top routes globally in a step of its own, which runs whenever its
# result is missing or older than the tree, so that the flow's own step,
# which stops on overflow, never runs for the top.
grt-qle_top: cts-qle_top
	if [ ! -e $(top_results)/5_1_grt.odb ] || \
	   [ $(top_results)/4_cts.odb -nt $(top_results)/5_1_grt.odb ]; then \
	  $(top_orfs) run RUN_SCRIPT=$(abspath flow/scripts/top_grt.tcl) RUN_LOG_NAME_STEM=5_1_grt; \
	fi

# The ECO step swaps flavours on the detailed router's result, kept as
# 5_2_route_drt.odb, and writes 5_2_eco_swap.odb. Its parasitics are
# extracted in a run before it. The ECO route step then buffers what the
# swaps leave and writes 5_2_route.odb, which the fill step reads.
route-qle_top: grt-qle_top
	if [ ! -e $(top_results)/5_2_route_drt.odb ] || \
	   [ $(top_results)/5_1_grt.odb -nt $(top_results)/5_2_route_drt.odb ]; then \
	  $(top_orfs) do-5_2_route && \
	  mv $(top_results)/5_2_route.odb $(top_results)/5_2_route_drt.odb; \
	fi
	if [ ! -e $(top_results)/5_2_eco_swap.odb ] || \
	   [ $(top_results)/5_2_route_drt.odb -nt $(top_results)/5_2_eco_swap.odb ]; then \
	  $(top_orfs) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_parasitics.tcl) RUN_LOG_NAME_STEM=5_2_eco_parasitics && \
	  $(top_orfs) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=5_2_eco; \
	fi
	if [ ! -e $(top_results)/5_2_route.odb ] || \
	   [ $(top_results)/5_2_eco_swap.odb -nt $(top_results)/5_2_route.odb ]; then \
	  $(top_orfs) run RUN_SCRIPT=$(abspath flow/scripts/top_eco_route.tcl) RUN_LOG_NAME_STEM=5_2_eco_route; \
	fi
	$(top_orfs) do-5_3_fillcell do-5_route do-5_route.sdc

finish-qle_top: route-qle_top
	$(top_orfs) do-finish do-gds

# One or more flow steps without their dependencies, to restart from the
# stage that changed, as in make step-qle_top STEP="do-cts do-grt".
step-qle_top:
	$(top_orfs) $(STEP)

# BLACK-BOX NETLIST
# Without the partitions' views, as on a clean checkout, the top is
# synthesized with the partitions as black boxes that keep their RTL ports.
# Slang gives their instances the partitions' parameters and genvars, which
# the OpenSTA netlist reader cannot parse, so sed strips them. The top
# overrides none of them.
synth-blackbox-qle_top:
	$(call orfs,qle_top) PARTITION_BLACKBOXES=1 $(abspath $(top_results))/1_2_yosys.v
	sed '/ #($$/,/^  ) /{s/ #($$//;/^    \./d;s/^  ) /  /}' \
	  $(top_results)/1_2_yosys.v > $(top_results)/1_2_yosys_blackbox.v

# PLACED REPORTS
timing-qle_top:
	DATABASE=$(top_results)/3_place.odb \
	BANK_VIEW=$(abspath $(BANK_VIEW)) STATS_VIEW=$(abspath $(STATS_VIEW)) \
	$(OPENROAD) flow/scripts/top_timing.tcl > $(top_reports)/place_timing.txt

congestion-qle_top:
	DATABASE=$(top_results)/3_place.odb REPORT=$(top_reports)/place_congestion.rpt \
	$(OPENROAD) flow/scripts/top_congestion.tcl > $(top_reports)/place_congestion.txt

# The picture shows the final layout, or the placement with IMAGE_STAGE=place.
IMAGE_STAGE ?= final
image_database = $(top_results)/$(if $(filter place,$(IMAGE_STAGE)),3_place,6_final).odb

image-qle_top:
	DATABASE=$(image_database) BOXES=$(top_reports)/$(IMAGE_STAGE)_boxes.txt \
	$(OPENROAD) flow/scripts/top_image.tcl
	BOXES=$(top_reports)/$(IMAGE_STAGE)_boxes.txt IMAGE=runs/qle_top_$(IMAGE_STAGE).png \
	$(PYTHON_EXE) flow/scripts/top_image.py

check-qle_top:
	DATABASE=$(top_results)/3_3_place_gp.odb PARTITION_VIEWS="$(abspath $(BANK_VIEW)) $(abspath $(STATS_VIEW))" \
	$(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$(top_results)/3_3_place_gp.odb $(OPENROAD) scripts/vt_share.tcl

# BUMP FEED POINTS
# The sign-off feed points follow the M9 straps of the floorplan, so they are
# written again whenever the outline changes.
bumps-qle_top:
	DATABASE=$(top_results)/2_floorplan.odb OUTPUT=signoff/qle_top_bumps.toml \
	$(OPENROAD) scripts/bump_points.tcl

clean-qle_top:
	rm -rf $(BUILD)/qle_top
