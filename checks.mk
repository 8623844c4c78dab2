# Tests, checks and sign-off runs

SIGNOFF_RUNS := build/signoff
CI_STEPS := model-test bench-top early-partition early-top check-floorplan check-floorplan-bad

.PHONY: test ci model-test cases-check bench-top early-partition early-top signoff-partition signoff-top signoff

# Model self-test and the committed cases against a fresh generation
model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Testbench on the RTL, as sign-off runs it
bench-top:
	signoff run signoff/twe_top.toml --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_bench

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

# Whole sign-off, partition first
signoff-partition:
	signoff run signoff/twe_partition.toml

signoff-top: signoff-partition
	signoff run signoff/twe_top.toml

signoff: signoff-top
