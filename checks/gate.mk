# Results of the routed levels against the pending list
# GATE_FLOW can point at a copy of both routed levels, laid out as the flow's
# build folder with its reports (make flow-gate GATE_FLOW=path).

GATE_FLOW ?= $(FLOW)
GATE_OUT ?= build/flowgate
GATE_LEVELS := twe_partition twe_top
GATE_TIMING := func/SS func/FF shift/SS shift/FF

.PHONY: flow-gate flow-gate-bad

flow-gate flow-gate-bad: THREADS = 4

# One session: folder of the level folders, DRC report, SDC, mode, corner,
# log. The shell variable level names the level.
flow_session = LEVEL=$$level BUILD_DIR=$(1)/$$level REPORT_DIR=$(GATE_OUT)/$$level \
	BLOCK_DIR=$$(test $$level = twe_top && echo $(GATE_FLOW)/twe_partition/abstract) \
	DRC_REPORT=$(2) SDC=$(3) MODE=$(4) CORNER=$(5) $(PNR) checks/flow_results.tcl > $(6) 2>&1

# The layout session, then one session a mode and corner, into folder $(4)
flow_sessions = $(call flow_session,$(1),$(2),$(3),,,$(4)/layout.log); \
	for timing in $(GATE_TIMING); do \
		$(call flow_session,$(1),$(2),$(3),$${timing%/*},$${timing#*/},$(4)/$${timing%/*}_$${timing#*/}.log); \
	done

flow-gate:
	@status=0; \
	for level in $(GATE_LEVELS); do \
		out=$(GATE_OUT)/$$level; \
		mkdir -p $$out; \
		rm -f $$out/*.log; \
		$(call flow_sessions,$(GATE_FLOW),$(GATE_FLOW)/reports/$${level}_route_drc.rpt,constraints/$$level.sdc,$$out); \
		python3 checks/flow_gate.py $$level signoff/pending $$out/layout.log \
			$(foreach timing,$(GATE_TIMING),$$out/$(subst /,_,$(timing)).log) || status=1; \
	done; \
	exit $$status

# The check must fail a damaged copy of the routed partition on exactly the
# damaged items, on top of those that the partition fails already, and the
# gate must then fail.
GATE_BAD := $(GATE_OUT)/bad
gate_failures = sed -n 's/^\(FAIL [^:]*\):.*/\1/p' $(1)/*.log | LC_ALL=C sort > $(2)

flow-gate-bad:
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)/before $(GATE_BAD)/after
	LEVEL=twe_partition BUILD_DIR=$(GATE_FLOW)/twe_partition REPORT_DIR=$(GATE_BAD) BAD_DIR=$(GATE_BAD)/twe_partition \
		DRC_REPORT=$(GATE_FLOW)/reports/twe_partition_route_drc.rpt $(PNR) checks/bad_flow_results.tcl \
		> $(GATE_BAD)/damage.log 2>&1 || (tail -20 $(GATE_BAD)/damage.log; false)
	level=twe_partition; \
	$(call flow_session,$(GATE_FLOW),$(GATE_FLOW)/reports/twe_partition_route_drc.rpt,constraints/twe_partition.sdc,,,$(GATE_BAD)/before/layout.log); \
	$(call flow_session,$(GATE_FLOW),$(GATE_FLOW)/reports/twe_partition_route_drc.rpt,constraints/twe_partition.sdc,func,SS,$(GATE_BAD)/before/func_SS.log); \
	true
	level=twe_partition; \
	! $(call flow_session,$(GATE_BAD),$(GATE_BAD)/twe_partition/route_drc.rpt,$(GATE_BAD)/twe_partition/twe_partition.sdc,,,$(GATE_BAD)/after/layout.log) && \
	! $(call flow_session,$(GATE_BAD),$(GATE_BAD)/twe_partition/route_drc.rpt,$(GATE_BAD)/twe_partition/twe_partition.sdc,func,SS,$(GATE_BAD)/after/func_SS.log)
	$(call gate_failures,$(GATE_BAD)/before,$(GATE_BAD)/before.failed)
	$(call gate_failures,$(GATE_BAD)/after,$(GATE_BAD)/after.failed)
	LC_ALL=C sort $(GATE_BAD)/twe_partition/expected > $(GATE_BAD)/damaged.failed
	test -z "$$(LC_ALL=C comm -12 $(GATE_BAD)/before.failed $(GATE_BAD)/damaged.failed)"
	LC_ALL=C sort -u $(GATE_BAD)/before.failed $(GATE_BAD)/damaged.failed | diff - $(GATE_BAD)/after.failed
	! python3 checks/flow_gate.py twe_partition signoff/pending $(GATE_BAD)/after/*.log > $(GATE_BAD)/gate.log
	@echo "flow-gate-bad: failed on the damaged items: $$(sed 's/^FAIL //' $(GATE_BAD)/damaged.failed | paste -sd,)"
