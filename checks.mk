# Tests, checks and sign-off runs

include checks/layout.mk checks/reset.mk checks/scan.mk checks/gate.mk checks/flat.mk

SIGNOFF_RUNS := build/signoff
CI_STEPS := model-test bench-top mutants-partition mutants-top early-partition early-top ci-floorplan check-floorplan-bad \
	flow-final flow-gate flow-gate-bad equiv equiv-bad check-final check-final-bad reset-x reset-x-bad scan-sim scan-sim-bad

.PHONY: test ci ci-floorplan mutants-partition mutants-top model-test cases-check bench-top early-partition early-top flow-final signoff-partition signoff-top signoff

# Floorplan and scan check of the placed levels
# It reads the placed DEFs as they stand, so it runs after make place.
CHECKS := build/checks
floorplan_check = LEVEL=$(1) DEF=$(2) BLOCK_DIR=$(BLOCK) $(VIEW) checks/floorplan.tcl > $(3) 2>&1

check-floorplan:
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in twe_partition twe_top; do \
		$(call floorplan_check,$$level,$(FLOW)/$$level/5_place.def,$(CHECKS)/$$level.log) || status=1; \
		grep -E '^(PASS|FAIL|twe_)' $(CHECKS)/$$level.log || tail -20 $(CHECKS)/$$level.log; \
	done; \
	exit $$status

# The check must fail a damaged copy of the placed partition on exactly the
# damaged items, on top of those that the placed partition fails already.
BAD := $(CHECKS)/bad_partition
failed_items = sed -n 's/^\(FAIL [^:]*\):.*/\1/p' $(1) | LC_ALL=C sort > $(2)

check-floorplan-bad:
	@mkdir -p $(CHECKS)
	LEVEL=twe_partition DEF=$(PART)/5_place.def BAD_DEF=$(BAD).def $(VIEW) checks/bad_floorplan.tcl \
		> $(BAD)_damage.log 2>&1 || (tail -20 $(BAD)_damage.log; false)
	$(call floorplan_check,twe_partition,$(PART)/5_place.def,$(BAD)_before.log) || true
	! $(call floorplan_check,twe_partition,$(BAD).def,$(BAD)_after.log)
	$(call failed_items,$(BAD)_before.log,$(BAD)_before.failed)
	$(call failed_items,$(BAD)_after.log,$(BAD)_after.failed)
	LC_ALL=C sort $(BAD).expected > $(BAD)_damaged.failed
	test -z "$$(LC_ALL=C comm -12 $(BAD)_before.failed $(BAD)_damaged.failed)"
	LC_ALL=C sort -u $(BAD)_before.failed $(BAD)_damaged.failed | diff - $(BAD)_after.failed
	@echo "check-floorplan-bad: failed on the damaged items: $$(sed 's/^FAIL //' $(BAD)_damaged.failed | paste -sd,)"


# Model self-test and the committed cases against a fresh generation
model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Testbench and coverage on the RTL, as sign-off runs them
bench-top:
	signoff run signoff/twe_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/ci_bench

# Both levels through detailed routing, fill and extraction, with the views
flow-final: final views

# Mutants, drawn from the partition's RTL and from the whole design's
mutants-partition:
	signoff run signoff/twe_partition.toml --only lock,mutants --out $(SIGNOFF_RUNS)/ci_mutants_partition

mutants-top:
	signoff run signoff/twe_top.toml --only lock,mutants --out $(SIGNOFF_RUNS)/ci_mutants_top

# Constraints and taps on the placed databases
early-partition: partition-place
	signoff run signoff/twe_partition.toml --early $(PART)/5_place.def --out $(SIGNOFF_RUNS)/ci_early_partition

early-top: top-place
	signoff run signoff/twe_top.toml --early $(TOP)/5_place.def --out $(SIGNOFF_RUNS)/ci_early_top

# Every step runs even after a failure, and the summary line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci

# Whole sign-off, partition first, then the project's own checks of what
# sign-off does not measure. Every step runs even after a failure.
signoff-partition:
	signoff run signoff/twe_partition.toml

signoff-top:
	signoff run signoff/twe_top.toml

OWN_CHECKS := flat-timing flat-clock check-final reset-x scan-sim equiv

signoff:
	@failed=0; \
	for step in signoff-partition signoff-top $(OWN_CHECKS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# Floorplan check against the pending list: a failed item passes CI only when
# signoff/pending lists it as floorplan/LEVEL/ITEM, and a listed item that
# passes is a stale row and fails.
ci-floorplan:
	-@$(MAKE) --no-print-directory check-floorplan
	@status=0; \
	for level in twe_partition twe_top; do \
		log=build/checks/$$level.log; \
		test -s $$log || { echo "no check log for $$level"; status=1; continue; }; \
		for key in $$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$log | tr ' ' '_'); do \
			if grep -q "^floorplan/$$level/$$key " signoff/pending; then echo "listed: floorplan/$$level/$$key"; \
			else echo "unlisted failure: floorplan/$$level/$$key"; status=1; fi; \
		done; \
		for key in $$(sed -n "s|^floorplan/$$level/\([^ ]*\) .*|\1|p" signoff/pending); do \
			item=$$(echo $$key | tr '_' ' '); \
			grep -q "^PASS $$item:" $$log && { echo "stale pending row: floorplan/$$level/$$key"; status=1; }; \
		done; \
	done; \
	exit $$status
