# FOUR-STATE RESET CHECK
CHECK_LEVELS = qle_top qle_bank qle_stats

.PHONY: xcheck $(addprefix xcheck-,$(CHECK_LEVELS))

xcheck: $(addprefix xcheck-,$(CHECK_LEVELS))

$(addprefix xcheck-,$(CHECK_LEVELS)): xcheck-%:
	BUILD=$(BUILD) scripts/reset_xcheck.sh $*

# SCAN SHIFT
# Each level is shifted in its final database. SCAN_STAGE=4_cts checks a level
# as soon as its clock tree is built.
SCAN_STAGE ?= 6_final

.PHONY: scan-shift $(addprefix scan-shift-,$(CHECK_LEVELS))

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

scan-shift-qle_bank scan-shift-qle_stats: scan-shift-%:
	BUILD=$(BUILD) scripts/scan_shift.py $* $(BUILD)/$*/results/$(SCAN_STAGE).odb

# Chains 0 to 4 of the top run through the partitions, so their final
# netlists are read with the top's.
scan-shift-qle_top:
	BUILD=$(BUILD) scripts/scan_shift.py qle_top $(BUILD)/qle_top/results/$(SCAN_STAGE).odb \
		$(BUILD)/qle_bank/results/6_final.odb $(BUILD)/qle_stats/results/6_final.odb

# STAMP FLOOR
# Three top bench runs inside a harness that watches the banks' event ports.
.PHONY: stamp-floor

stamp-floor:
	BUILD=$(BUILD) scripts/stamp_floor.sh

# WALKER EQUIVALENCE
# The walker's outputs and next state are proved equal to those of
# WALKER_REFERENCE in every register state, for changes meant for timing only.
WALKER_REFERENCE ?= 0f834fe

.PHONY: walker-equivalence

walker-equivalence:
	BUILD=$(BUILD) REFERENCE=$(WALKER_REFERENCE) scripts/walker_equivalence.sh
