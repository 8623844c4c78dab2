# Tests, checks and sign-off runs

include checks/layout.mk checks/reset.mk checks/scan.mk checks/gate.mk checks/flat.mk

SIGNOFF_RUNS := build/signoff
CI_STEPS := model-test bench-top bench-fifo mutants-partition mutants-top early-partition early-top ci-floorplan check-floorplan-bad \
	flow-final flow-gate flow-gate-bad equiv equiv-bad check-final check-final-bad reset-x reset-x-bad scan-sim scan-sim-bad

.PHONY: test ci ci-floorplan mutants-partition mutants-top model-test cases-check bench-top bench-fifo early-partition early-top flow-final signoff-partition signoff-top signoff-own signoff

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

# Pixel FIFO alone in four states, its write-side reset released late
BENCH_FIFO := build/bench_fifo
BENCH_FIFO_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FIFO_FILES := tb/twe_pixel_fifo_tb.sv rtl/common/twe_reset_sync.sv rtl/common/twe_sync.sv \
	rtl/common/twe_clock_gate.sv rtl/spine/twe_pixel_fifo.sv $(BENCH_FIFO_CELLS)

bench-fifo:
	@mkdir -p $(BENCH_FIFO)
	@printf '%s\n' $(BENCH_FIFO_FILES) > $(BENCH_FIFO)/files.f
	@status=0; \
	timeout 300 $(call sim_run_bench,twe_pixel_fifo_tb,tb,$(BENCH_FIFO)/files.f) > $(BENCH_FIFO)/run.log 2>&1 || status=1; \
	grep -qx 'BENCH PASS' $(BENCH_FIFO)/run.log || status=1; \
	grep -q 'BENCH FAIL' $(BENCH_FIFO)/run.log && status=1; \
	if [ $$status -eq 0 ]; then echo "bench-fifo: PASS, $$(grep -h '^[0-9]* resets' $(BENCH_FIFO)/run.log)"; \
	else echo "bench-fifo: FAIL, $$(grep -h -m1 '^ERROR' $(BENCH_FIFO)/run.log || tail -1 $(BENCH_FIFO)/run.log)"; fi; \
	exit $$status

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

# Whole sign-off from a clean checkout
# Both levels are built to GDS (routed ECO, routed repair, fill, extraction),
# with the partition's views. The partition's sign-off then runs beside the
# top's flow, and the top's sign-off only after the partition's has passed,
# because its levels check reads the partition's report when it starts. The
# own checks and the hand-off views run beside the top's sign-off. Every step
# writes its wall time to $(SIGNOFF_TIMES).
SIGNOFF_JOBS_PARTITION ?= 6
SIGNOFF_JOBS_TOP ?= 6
# A working run records its figures; SIGNOFF_FLAGS=--release makes both runs
# release runs, which compare the figures with runs/signoff.csv instead.
SIGNOFF_FLAGS ?= --record
SIGNOFF_TIMES := $(SIGNOFF_RUNS)/times.txt
SIGNOFF_HANDOFF ?= handoff
OWN_CHECKS := flat-timing flat-clock check-final reset-x scan-sim equiv

signoff-partition:
	signoff run signoff/twe_partition.toml -j $(SIGNOFF_JOBS_PARTITION) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/twe_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS)

signoff-own:
	@failed=0; \
	for step in $(OWN_CHECKS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# Step with its wall time: name, log, command
define timed_step
	start=$$(date +%s); \
	( $(3) ) > $(SIGNOFF_RUNS)/$(2) 2>&1; rc=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$rc" >> $(SIGNOFF_TIMES); \
	tail -3 $(SIGNOFF_RUNS)/$(2); \
	exit $$rc
endef

signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	@rm -f $(SIGNOFF_TIMES)
	@echo "started $$(date -u +%FT%TZ) at commit $$(git rev-parse --short HEAD), signoff flags $(SIGNOFF_FLAGS)" > $(SIGNOFF_TIMES)
	@$(call timed_step,partition-build,partition_build.log,$(MAKE) --no-print-directory partition-gds abstract)
	@status=0; \
	($(call timed_step,signoff-partition,signoff_partition.log,$(MAKE) --no-print-directory signoff-partition)) & partition=$$!; \
	($(call timed_step,top-build,top_build.log,$(MAKE) --no-print-directory top-gds)) & top=$$!; \
	wait $$partition || { status=1; echo "== signoff-partition FAILED"; }; \
	wait $$top || { status=1; echo "== top-build FAILED"; }; \
	test $$status -eq 0 || { echo "signoff: the top's sign-off did not start"; cat $(SIGNOFF_TIMES); exit 1; }; \
	($(call timed_step,signoff-top,signoff_top.log,$(MAKE) --no-print-directory signoff-top)) & signoff_top=$$!; \
	($(call timed_step,own-checks,own_checks.log,$(MAKE) --no-print-directory signoff-own $(SIGNOFF_HANDOFF))) & own=$$!; \
	wait $$signoff_top || { status=1; echo "== signoff-top FAILED"; }; \
	wait $$own || { status=1; echo "== own checks FAILED"; }; \
	echo "ended $$(date -u +%FT%TZ)" >> $(SIGNOFF_TIMES); \
	cat $(SIGNOFF_TIMES); \
	exit $$status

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
