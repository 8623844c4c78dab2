# Area, channel, hold buffer and SLVT check of the routed levels and the chip
# FINAL_DIR can point at another build of both levels, such as a copy kept
# while the flow rebuilds (make check-final FINAL_DIR=path).

FINAL_DIR ?= $(FLOW)
FINAL_CHECKS ?= build/layoutcheck
FINAL_PARTITION_DEF = $(FINAL_DIR)/twe_partition/9_final.def
FINAL_TOP_DEF = $(FINAL_DIR)/twe_top/9_final.def
FINAL_BLOCK_LEF = $(FINAL_DIR)/twe_partition/abstract/twe_partition.lef

.PHONY: check-final check-final-bad

# Each level writes its cell figures, and the chip run adds them up.
final_check = LEVEL=$(1) DEF=$(2) BLOCK_LEF=$(FINAL_BLOCK_LEF) FIGURES=$(3) $(VIEW) checks/final_layout.tcl > $(4) 2>&1
chip_check = LEVEL=chip PARTITION_FIGURES=$(1) TOP_FIGURES=$(2) $(VIEW) checks/final_layout.tcl > $(3) 2>&1

check-final check-final-bad: THREADS = 2

check-final:
	@mkdir -p $(FINAL_CHECKS)
	@rm -f $(FINAL_CHECKS)/twe_partition.figures $(FINAL_CHECKS)/twe_top.figures
	@status=0; \
	$(call final_check,twe_partition,$(FINAL_PARTITION_DEF),$(FINAL_CHECKS)/twe_partition.figures,$(FINAL_CHECKS)/twe_partition.log) || status=1; \
	$(call final_check,twe_top,$(FINAL_TOP_DEF),$(FINAL_CHECKS)/twe_top.figures,$(FINAL_CHECKS)/twe_top.log) || status=1; \
	$(call chip_check,$(FINAL_CHECKS)/twe_partition.figures,$(FINAL_CHECKS)/twe_top.figures,$(FINAL_CHECKS)/chip.log) || status=1; \
	for level in twe_partition twe_top chip; do \
		grep -E '^(PASS|FAIL|twe_|chip:)' $(FINAL_CHECKS)/$$level.log || tail -20 $(FINAL_CHECKS)/$$level.log; \
	done; \
	exit $$status

# The check must fail damaged copies of the routed levels on exactly the
# damaged items of each level and of the chip, on top of those that fail
# already. The partition's copy carries the cell damage and the top's the
# channel.
FINAL_BAD := $(FINAL_CHECKS)/bad
final_failures = sed -n 's/^\(FAIL [^:]*\):.*/$(1) \1/p' $(2)
final_damage = LEVEL=$(1) DEF=$(2) BLOCK_LEF=$(FINAL_BLOCK_LEF) PARTITION_FIGURES=$(FINAL_BAD)_twe_partition_before.figures \
	TOP_FIGURES=$(FINAL_BAD)_twe_top_before.figures BAD_DEF=$(FINAL_BAD)_$(1).def $(VIEW) checks/bad_final_layout.tcl \
	> $(FINAL_BAD)_$(1)_damage.log 2>&1 || (tail -20 $(FINAL_BAD)_$(1)_damage.log; false)
all_final_failures = { $(call final_failures,twe_partition,$(FINAL_BAD)_twe_partition_$(1).log); \
	$(call final_failures,twe_top,$(FINAL_BAD)_twe_top_$(1).log); \
	$(call final_failures,chip,$(FINAL_BAD)_chip_$(1).log); } | LC_ALL=C sort > $(FINAL_BAD)_$(1).failed

check-final-bad:
	@mkdir -p $(FINAL_CHECKS)
	rm -f $(FINAL_BAD)_*.figures $(FINAL_BAD)_*.expected
	$(call final_check,twe_partition,$(FINAL_PARTITION_DEF),$(FINAL_BAD)_twe_partition_before.figures,$(FINAL_BAD)_twe_partition_before.log) || true
	$(call final_check,twe_top,$(FINAL_TOP_DEF),$(FINAL_BAD)_twe_top_before.figures,$(FINAL_BAD)_twe_top_before.log) || true
	$(call chip_check,$(FINAL_BAD)_twe_partition_before.figures,$(FINAL_BAD)_twe_top_before.figures,$(FINAL_BAD)_chip_before.log) || true
	$(call final_damage,twe_partition,$(FINAL_PARTITION_DEF))
	$(call final_damage,twe_top,$(FINAL_TOP_DEF))
	! $(call final_check,twe_partition,$(FINAL_BAD)_twe_partition.def,$(FINAL_BAD)_twe_partition_after.figures,$(FINAL_BAD)_twe_partition_after.log)
	! $(call final_check,twe_top,$(FINAL_BAD)_twe_top.def,$(FINAL_BAD)_twe_top_after.figures,$(FINAL_BAD)_twe_top_after.log)
	! $(call chip_check,$(FINAL_BAD)_twe_partition_after.figures,$(FINAL_BAD)_twe_top_after.figures,$(FINAL_BAD)_chip_after.log)
	$(call all_final_failures,before)
	$(call all_final_failures,after)
	LC_ALL=C sort $(FINAL_BAD)_twe_partition.expected $(FINAL_BAD)_twe_top.expected > $(FINAL_BAD)_damaged.failed
	test -z "$$(LC_ALL=C comm -12 $(FINAL_BAD)_before.failed $(FINAL_BAD)_damaged.failed)"
	LC_ALL=C sort -u $(FINAL_BAD)_before.failed $(FINAL_BAD)_damaged.failed | diff - $(FINAL_BAD)_after.failed
	@echo "check-final-bad: failed on the damaged items: $$(sed 's/ FAIL /: /' $(FINAL_BAD)_damaged.failed | paste -sd,)"
