# Flat timing and clock checks of the whole chip

FLAT_TOP ?= build/flow/twe_top
FLAT_PART ?= build/flow/twe_partition
FLAT_OUT ?= build/flat
FLAT_SDC ?= constraints/twe_top.sdc
FLAT_PARTITION_SDC ?= constraints/twe_partition.sdc
FLAT_THREADS ?= 2
FLAT_TIME_LIMIT ?= 1800

FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

# The clock check needs the shift sessions only where a constraint file limits
# clock-path slew, which it then measures in every mode.
FLAT_CLOCK_SESSIONS := func_SS func_FF \
	$(if $(shell grep -l -e '-clock_path' $(FLAT_SDC) $(FLAT_PARTITION_SDC) 2>/dev/null),shift_SS shift_FF)

FLAT_INPUTS = $(foreach level,$(FLAT_TOP) $(FLAT_PART),$(addprefix $(level)/9_final.,v spef def)) \
	$(FLAT_SDC) $(FLAT_PARTITION_SDC) checks/flat_timing.tcl checks/flat_clock.tcl flow/common/platform.tcl

.PHONY: flat-timing flat-clock flat-bad flat-force

flat-timing flat-clock flat-bad: THREADS = $(FLAT_THREADS)
$(FLAT_OUT)/%/status: THREADS = $(FLAT_THREADS)

# The sessions rerun when an input, or the folder it is read from, changes. A
# missing input only leaves its line out here, and the session then fails on it.
flat-force:

$(FLAT_OUT)/inputs.sum: flat-force
	@mkdir -p $(@D)
	@sha256sum $(FLAT_INPUTS) > $@.new 2>/dev/null || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Reference pins of the port budgets at each corner, from the top alone
$(FLAT_OUT)/reference_%.tcl: $(FLAT_OUT)/inputs.sum checks/flat_reference.tcl
	FLAT_CORNER=$* FLAT_TOP=$(FLAT_TOP) FLAT_PART=$(FLAT_PART) FLAT_SDC=$(FLAT_SDC) FLAT_REFERENCE=$@ \
		timeout $(FLAT_TIME_LIMIT) $(PNR) checks/flat_reference.tcl > $(FLAT_OUT)/reference_$*.log 2>&1 \
		|| (rm -f $@; tail -5 $(FLAT_OUT)/reference_$*.log; false)

# One session a mode and corner: output folder, mode, corner, top, partition,
# further variables. The session writes its status only when it completes, and
# the exit code is kept for the checks to judge.
define flat_session
	@mkdir -p $(1)
	@rm -f $(1)/exit_code $(1)/status
	@echo "flat session $(2) $(3): $(1)"
	@SIGNOFF_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=$(4) FLAT_PART=$(5) FLAT_OUT=$(1) \
		FLAT_REFERENCE=$(abspath $(FLAT_OUT))/reference_$(3).tcl \
		FLAT_SDC=$(FLAT_SDC) FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC) $(6) \
		/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(1)/usage.txt \
		timeout $(FLAT_TIME_LIMIT) $(PNR) checks/flat_timing.tcl > $(1)/session.log 2>&1; \
		echo $$? > $(1)/exit_code
endef

.SECONDEXPANSION:
$(FLAT_OUT)/%/status: $(FLAT_OUT)/inputs.sum $(FLAT_OUT)/reference_$$(word 2,$$(subst _, ,$$*)).tcl
	$(call flat_session,$(@D),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP),$(FLAT_PART))

# Results of a set of sessions: folder, sessions, check (timing or clock),
# summary file. A session that stopped early fails, whatever it wrote.
flat_results = status=0; : > $(4); \
	for run in $(2); do \
		dir=$(1)/$$run; \
		grep -h '^FAIL' $$dir/$(3)_checks.txt 2>/dev/null && status=1; \
		if [ "$$(cat $$dir/exit_code 2>/dev/null)" != 0 ] || ! grep -qx complete $$dir/status 2>/dev/null; then \
			echo "FAIL session $$run: stopped with exit code $$(cat $$dir/exit_code 2>/dev/null || echo none), see $$dir/session.log"; \
			grep -h '^FAIL' $$dir/session.log 2>/dev/null | tail -1; \
			status=1; continue; \
		fi; \
		grep -v '^group ' $$dir/$(3)_summary.txt >> $(4); \
		echo "$$run: $$(tail -1 $$dir/usage.txt 2>/dev/null)"; \
	done; \
	cat $(4); \
	exit $$status

flat-timing: $(foreach run,$(FLAT_SESSIONS),$(FLAT_OUT)/$(run)/status)
	@$(call flat_results,$(FLAT_OUT),$(FLAT_SESSIONS),timing,$(FLAT_OUT)/flat_timing.txt)

flat-clock: $(foreach run,$(FLAT_CLOCK_SESSIONS),$(FLAT_OUT)/$(run)/status)
	@$(call flat_results,$(FLAT_OUT),$(FLAT_CLOCK_SESSIONS),clock,$(FLAT_OUT)/flat_clock.txt)

# Damaged inputs
# One session in func at SS on a damaged copy. Both checks must fail, and on
# the damage: the paths to the loaded port and the skew of the partition whose
# clock wires were made slow.
FLAT_BAD := $(FLAT_OUT)/bad
FLAT_BAD_INSTANCE ?= u_partition2
FLAT_BAD_PORT ?= cmd_ready

flat-bad: $(FLAT_OUT)/reference_SS.tcl
	@rm -rf $(FLAT_BAD)
	python3 checks/bad_flat.py --top $(FLAT_TOP) --partition $(FLAT_PART) --out $(FLAT_BAD) \
		--instance $(FLAT_BAD_INSTANCE) --port $(FLAT_BAD_PORT)
	$(call flat_session,$(FLAT_BAD)/func_SS,func,SS,$(FLAT_BAD)/twe_top,$(FLAT_BAD)/twe_partition,\
		FLAT_INSTANCE_SPEFS="$(FLAT_BAD_INSTANCE) $(FLAT_BAD)/$(FLAT_BAD_INSTANCE).spef")
	@! ($(call flat_results,$(FLAT_BAD),func_SS,timing,$(FLAT_BAD)/flat_timing.txt)) > $(FLAT_BAD)/timing.log 2>&1
	@! ($(call flat_results,$(FLAT_BAD),func_SS,clock,$(FLAT_BAD)/flat_clock.txt)) > $(FLAT_BAD)/clock.log 2>&1
	grep -F -f $(FLAT_BAD)/timing.expected $(FLAT_BAD)/timing.log
	grep -F -f $(FLAT_BAD)/clock.expected $(FLAT_BAD)/clock.log
	@echo "flat-bad: both checks failed on the damage"
