# Hand-off views of both levels, the partition budgets and the flat timing
# The flow's own files under build/flow are read, never rebuilt: the inputs of
# each step are hashed in its recipe rather than named as prerequisites, so no
# flow stage is ever considered.

HANDOFF ?= build/handoff
HANDOFF_RUNS ?= build/handoff_runs
HANDOFF_THREADS ?= 4
HANDOFF_TIME_LIMIT ?= 1800
HANDOFF_FLAT ?= build/flat

HANDOFF_PART := $(HANDOFF)/twe_partition
HANDOFF_TOP := $(HANDOFF)/twe_top
BUDGETS := $(HANDOFF)/budgets
TOP_VIEWS := $(HANDOFF_RUNS)/top_views
HANDOFF_SUMS := $(HANDOFF_RUNS)/sums

BUDGET_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_REPORTS := flat_timing.txt inputs.sum \
	$(foreach run,$(FLAT_SESSIONS),$(addprefix $(run)/,status exit_code usage.txt timing_checks.txt timing_summary.txt \
		paths.txt violations.txt annotation.txt clock_checks.txt clock_summary.txt))

.PHONY: handoff handoff-budgets handoff-budgets-bad handoff-force

handoff handoff-budgets handoff-budgets-bad: THREADS = $(HANDOFF_THREADS)
$(HANDOFF_RUNS)/%: THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# Hash of a list of files, rewritten only when one of them changed; a missing
# file fails the step.
define handoff_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || (rm -f $@.new; echo "handoff: missing input for $@"; false)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

handoff-force:

# Plain copies: target, source
HANDOFF_COPIES := \
	$(HANDOFF_PART)/twe_partition.gds:$(PART)/9_final.gds \
	$(HANDOFF_PART)/twe_partition.lef:$(BLOCK)/twe_partition.lef \
	$(HANDOFF_PART)/twe_partition_SS.lib:$(BLOCK)/twe_partition_SS.lib \
	$(HANDOFF_PART)/twe_partition_FF.lib:$(BLOCK)/twe_partition_FF.lib \
	$(HANDOFF_PART)/twe_partition.v:$(PART)/9_final.v \
	$(HANDOFF_PART)/twe_partition.spef:$(PART)/9_final.spef \
	$(HANDOFF_TOP)/twe_top.gds:$(TOP)/9_final.gds \
	$(HANDOFF_TOP)/twe_top.v:$(TOP)/9_final.v \
	$(HANDOFF_TOP)/twe_top.spef:$(TOP)/9_final.spef \
	$(HANDOFF_TOP)/twe_top.lef:$(TOP_VIEWS)/twe_top.lef \
	$(HANDOFF_TOP)/twe_top_SS.lib:$(TOP_VIEWS)/twe_top_SS.lib \
	$(HANDOFF_TOP)/twe_top_FF.lib:$(TOP_VIEWS)/twe_top_FF.lib \
	$(HANDOFF_PART)/README.rst:checks/handoff/twe_partition.rst \
	$(HANDOFF_TOP)/README.rst:checks/handoff/twe_top.rst \
	$(BUDGETS)/README.rst:checks/handoff/budgets.rst

define handoff_copy_rule
$(HANDOFF_SUMS)/$(subst /,_,$(1)).sum: handoff-force $(if $(filter $(TOP_VIEWS)/%,$(2)),$(TOP_VIEWS)/twe_top_SS.lib)
	$$(call handoff_hash,$(2))
$(1): $(HANDOFF_SUMS)/$(subst /,_,$(1)).sum
	@mkdir -p $$(@D)
	cp $(2) $$@.part
	mv $$@.part $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy_rule,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# Top views: abstract LEF and timing models, one session a corner. A session
# that stops (time-out, memory) fails the step, and its log says where.
TOP_VIEW_INPUTS = $(TOP)/9_final.odb $(TOP)/9_final.spef $(BLOCK)/twe_partition_SS.lib $(BLOCK)/twe_partition_FF.lib \
	flow/top/abstract.tcl $(COMMON_TCL) constraints/twe_top.sdc /opt/signoff/sdc.tcl

$(TOP_VIEWS)/views.sum: handoff-force
	$(call handoff_hash,$(TOP_VIEW_INPUTS))

$(TOP_VIEWS)/twe_top_SS.lib: $(TOP_VIEWS)/views.sum
	rm -f $(TOP_VIEWS)/twe_top_SS.lib $(TOP_VIEWS)/twe_top_FF.lib $(TOP_VIEWS)/twe_top.lef
	for corner in SS FF; do \
		LEVEL=twe_top BUILD_DIR=$(TOP) REPORT_DIR=$(HANDOFF_RUNS)/reports BLOCK_DIR=$(BLOCK) \
		VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
		/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_VIEWS)/$$corner.usage \
		timeout $(HANDOFF_TIME_LIMIT) $(PNR) flow/top/abstract.tcl > $(TOP_VIEWS)/$$corner.log 2>&1; \
		code=$$?; \
		if [ $$code -ne 0 ] || [ ! -s $(TOP_VIEWS)/twe_top_$$corner.lib ]; then \
			echo "handoff: top views at $$corner stopped with exit code $$code ($$(tail -1 $(TOP_VIEWS)/$$corner.usage 2>/dev/null)), see $(TOP_VIEWS)/$$corner.log"; \
			tail -5 $(TOP_VIEWS)/$$corner.log; \
			rm -f $(TOP_VIEWS)/twe_top_SS.lib; \
			exit 1; \
		fi; \
		echo "top views $$corner: $$(tail -1 $(TOP_VIEWS)/$$corner.usage)"; \
	done

# Effective constraints of each level and mode, as written by the timer
SDC_INPUTS = $(FLOW)/$(1)/9_final.odb $(FLOW)/$(1)/9_final.spef flow/common/effective_constraints.tcl $(COMMON_TCL) \
	constraints/$(1).sdc /opt/signoff/sdc.tcl $(if $(filter twe_top,$(1)),$(BLOCK)/twe_partition_SS.lib $(BLOCK)/twe_partition_FF.lib) \
	$(if $(filter twe_partition,$(1)),constraints/twe_partition_budgets.sdc)

define handoff_sdc_rule
$(HANDOFF_SUMS)/$(1)_$(2).sdc.sum: handoff-force
	$$(call handoff_hash,$$(call SDC_INPUTS,$(1)))
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_SUMS)/$(1)_$(2).sdc.sum
	@mkdir -p $$(@D) $(HANDOFF_RUNS)/sdc
	rm -f $$@
	LEVEL=$(1) BUILD_DIR=$(FLOW)/$(1) REPORT_DIR=$(HANDOFF_RUNS)/reports BLOCK_DIR=$(if $(filter twe_top,$(1)),$(BLOCK)) \
		SDC_MODE=$(2) SDC_OUT=$$@ timeout $(HANDOFF_TIME_LIMIT) $$(PNR) flow/common/effective_constraints.tcl \
		> $(HANDOFF_RUNS)/sdc/$(1)_$(2).log 2>&1 || (rm -f $$@; tail -5 $(HANDOFF_RUNS)/sdc/$(1)_$(2).log; false)
endef
$(foreach level,twe_partition twe_top,$(foreach mode,func shift,$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# Partition budgets: one session a mode and corner on the routed top
BUDGET_INPUTS = $(TOP)/9_final.odb $(TOP)/9_final.spef $(BLOCK)/twe_partition_SS.lib $(BLOCK)/twe_partition_FF.lib \
	$(REPORTS)/twe_partition_views_SS.txt $(REPORTS)/twe_partition_views_FF.txt \
	flow/top/budgets.tcl $(COMMON_TCL) constraints/twe_top.sdc constraints/twe_partition.sdc /opt/signoff/sdc.tcl

$(HANDOFF_SUMS)/budgets.sum: handoff-force
	$(call handoff_hash,$(BUDGET_INPUTS))

$(BUDGETS)/%/status: $(HANDOFF_SUMS)/budgets.sum
	@mkdir -p $(@D)
	LEVEL=twe_top BUILD_DIR=$(TOP) REPORT_DIR=$(HANDOFF_RUNS)/reports BLOCK_DIR=$(BLOCK) \
		BUDGET_MODE=$(word 1,$(subst _, ,$*)) BUDGET_CORNER=$(word 2,$(subst _, ,$*)) BUDGET_DIR=$(BUDGETS) \
		timeout $(HANDOFF_TIME_LIMIT) $(PNR) flow/top/budgets.tcl > $(@D)/session.log 2>&1 \
		|| (rm -f $@; tail -5 $(@D)/session.log; false)

# The check writes its report whatever it finds; the verdict is read from it.
BUDGET_CHECK = python3 checks/budget_check.py --config signoff/twe_partition.toml --def $(TOP)/9_final.def

$(HANDOFF_SUMS)/budget_check.sum: handoff-force
	$(call handoff_hash,checks/budget_check.py signoff/twe_partition.toml $(TOP)/9_final.def)

$(BUDGETS)/check.txt: $(foreach run,$(BUDGET_SESSIONS),$(BUDGETS)/$(run)/status) $(HANDOFF_SUMS)/budget_check.sum
	rm -f $@
	$(BUDGET_CHECK) --budgets $(BUDGETS) --out $@ > /dev/null || true
	@test -s $@

budget_verdict = grep -E '^(worst|PASS|FAIL)' $(1); grep -q '^PASS budgets' $(1)

handoff-budgets: $(BUDGETS)/check.txt
	@$(call budget_verdict,$<)

# The check must fail a copy with one pin's budget exceeded, on that pin and
# on the misses that the real budgets show already.
BUDGETS_BAD := $(HANDOFF_RUNS)/bad_budgets
BAD_BUDGET_SESSION ?= func_FF
BAD_BUDGET_PIN ?= u_partition2/in0_data[5]
BAD_BUDGET_DELAY ?= 400
budget_misses = sed -n 's/^MISS \([^(]*\) (.*/\1/p' $(1) | LC_ALL=C sort > $(2)

handoff-budgets-bad: $(BUDGETS)/check.txt
	@rm -rf $(BUDGETS_BAD)
	python3 checks/bad_budgets.py --budgets $(BUDGETS) --out $(BUDGETS_BAD) --session $(BAD_BUDGET_SESSION) \
		--pin '$(BAD_BUDGET_PIN)' --delay $(BAD_BUDGET_DELAY)
	$(BUDGET_CHECK) --budgets $(BUDGETS_BAD) --out $(BUDGETS_BAD)/check.txt > /dev/null; test $$? -eq 1
	$(call budget_misses,$(BUDGETS)/check.txt,$(BUDGETS_BAD)/before.missed)
	$(call budget_misses,$(BUDGETS_BAD)/check.txt,$(BUDGETS_BAD)/after.missed)
	test -z "$$(LC_ALL=C comm -12 $(BUDGETS_BAD)/before.missed $(BUDGETS_BAD)/expected)"
	LC_ALL=C sort -u $(BUDGETS_BAD)/before.missed $(BUDGETS_BAD)/expected | diff - $(BUDGETS_BAD)/after.missed
	@grep -F -f $(BUDGETS_BAD)/expected $(BUDGETS_BAD)/check.txt
	@echo "handoff-budgets-bad: the check failed on the damaged pin"

# Flat timing of both levels, as make flat-timing left it; it must be complete
# and made from the layout that is handed off.
$(HANDOFF_SUMS)/flat.sum: handoff-force
	$(call handoff_hash,$(addprefix $(HANDOFF_FLAT)/,$(FLAT_REPORTS)))

$(HANDOFF_TOP)/flat_timing/flat_timing.txt: $(HANDOFF_SUMS)/flat.sum
	@for run in $(FLAT_SESSIONS); do \
		grep -qx complete $(HANDOFF_FLAT)/$$run/status && [ "$$(cat $(HANDOFF_FLAT)/$$run/exit_code)" = 0 ] \
			|| { echo "handoff: flat session $$run did not complete"; exit 1; }; \
	done
	sha256sum --quiet -c $(HANDOFF_FLAT)/inputs.sum || (echo "handoff: the flat timing was made from other inputs"; false)
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(HANDOFF_FLAT) && cp --parents $(FLAT_REPORTS) $(abspath $(@D))/

HANDOFF_FILES := $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) \
	$(foreach level,twe_partition twe_top,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
	$(HANDOFF_TOP)/flat_timing/flat_timing.txt

handoff: $(HANDOFF_FILES) $(BUDGETS)/check.txt
	@echo "handoff: $(HANDOFF_PART) $(HANDOFF_TOP) $(BUDGETS)"
	@$(call budget_verdict,$(BUDGETS)/check.txt)
