# PROJECT TARGETS
# Outline, pin edges and SLVT share are judged on the final database of each
# level. TARGETS_STAGE=3_place checks them as soon as a level is placed.
TARGETS_STAGE ?= 6_final
SIGNOFF_RUNS ?= $(BUILD)/signoff

.PHONY: targets partition-utilization die-outline pin-sides ir-total vt-share read-cycle-slack
.PHONY: $(addprefix partition-utilization-,$(PARTITIONS)) $(addprefix pin-sides-,$(LEVELS))
.PHONY: $(addprefix vt-share-,$(LEVELS))

targets: partition-utilization die-outline pin-sides ir-total vt-share read-cycle-slack

# PARTITION UTILIZATION
partition-utilization: $(addprefix partition-utilization-,$(PARTITIONS))

$(addprefix partition-utilization-,$(PARTITIONS)): partition-utilization-%:
	PLACED=$(BUILD)/$*/results/3_3_place_gp.odb FINAL=$(BUILD)/$*/results/6_final.odb \
	$(OPENROAD) scripts/partition_utilization.tcl

# DIE OUTLINE
die-outline:
	DATABASE=$(BUILD)/qle_top/results/$(TARGETS_STAGE).odb $(OPENROAD) scripts/die_outline.tcl

# PIN EDGES
pin-sides: $(addprefix pin-sides-,$(LEVELS))

$(addprefix pin-sides-,$(LEVELS)): pin-sides-%:
	DATABASE=$(BUILD)/$*/results/$(TARGETS_STAGE).odb $(OPENROAD) scripts/pin_sides.tcl

# IR DROP ACROSS LEVELS
# The sums read the whole sign-off run of each level.
ir-total:
	python3 scripts/ir_total.py $(SIGNOFF_RUNS)/qle_top-full $(SIGNOFF_RUNS)/qle_bank-full \
		$(SIGNOFF_RUNS)/qle_stats-full

# SLVT SHARE
vt-share: $(addprefix vt-share-,$(LEVELS))

$(addprefix vt-share-,$(LEVELS)): vt-share-%:
	DATABASE=$(BUILD)/$*/results/$(TARGETS_STAGE).odb $(OPENROAD) scripts/vt_share.tcl

# BANK READ-CYCLE RESERVE
# The bank's final database is timed at SS with the parasitics that its
# sign-off run extracted. READ_CYCLE_SPEF can name the flow's own
# 6_final.spef before that run exists.
READ_CYCLE_SPEF ?= $(SIGNOFF_RUNS)/qle_bank-full/parasitics/SS.spef
READ_CYCLE_REPORTS ?= $(BUILD)/qle_bank/reports

read-cycle-slack:
	DATABASE=$(BUILD)/qle_bank/results/6_final.odb SPEF=$(READ_CYCLE_SPEF) \
	SDC=constraints/qle_bank_func.sdc REPORTS=$(READ_CYCLE_REPORTS) \
	$(OPENROAD) scripts/read_cycle_slack.tcl
