# Four-state reset check: no control output unknown after reset, on the RTL
# and on the final netlists of the top and of the partition

RESET_BUILD := build/xreset
RESET_TOP_NETLIST ?= build/flow/twe_top/9_final.v
RESET_PARTITION_NETLIST ?= build/flow/twe_partition/9_final.v
RESET_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_RUNS := twe_top_rtl twe_partition_rtl twe_partition_netlist twe_top_netlist

.PHONY: reset-x reset-x-bad reset-x-lists

# The simulator's options come from tools/flow.mk. SIM_CHECK runs a list of
# sources in four states within the check's thread budget, and SIM_NETLIST
# adds what a netlist with the kit's cell models needs.
reset_tools = test -n "$(SIM_CHECK)" || { echo "reset-x: tools/flow.mk defines no SIM_CHECK"; exit 1; }

# One run: file list, log name without extension
reset_run = /usr/bin/time -f "%e s, %M kB" -o $(2).time \
	$(SIM_CHECK) $(if $(findstring netlist,$(1)),$(SIM_NETLIST)) $$(cat $(1)) > $(2).log 2>&1

reset-x-lists:
	@mkdir -p $(RESET_BUILD)
	python3 checks/reset/filelist.py --build $(RESET_BUILD) --kit $(RESET_CELLS) \
		--top-netlist $(RESET_TOP_NETLIST) --partition-netlist $(RESET_PARTITION_NETLIST)

# Every run goes ahead after a failure, and each prints its verdict.
reset-x: reset-x-lists
	@$(reset_tools)
	@status=0; \
	for run in $(RESET_RUNS); do \
		$(call reset_run,$(RESET_BUILD)/$$run.f,$(RESET_BUILD)/$$run) || status=1; \
		grep -h -E '^FAIL|RESET-X' $(RESET_BUILD)/$$run.log | sed "s/^ERROR: [^ ]* //; s/^/$$run: /"; \
		grep -q 'RESET-X' $(RESET_BUILD)/$$run.log || { echo "$$run: no verdict"; tail -5 $(RESET_BUILD)/$$run.log; status=1; }; \
		grep -h '^all control outputs known' $(RESET_BUILD)/$$run.log | sed 's/^/    /'; \
		echo "    $$(tail -1 $(RESET_BUILD)/$$run.time)"; \
	done; \
	exit $$status

# Damaged netlists: each run must fail, on the output named alone. At the
# top, the command unit's rsp_valid flop loses its reset, and it holds its
# value while no packet is taken. In the partition, bit 0 of the tile queue's
# count loses its reset, and the queue then sends unknown descriptors. Most
# output flops take their next value from flops that are reset, so cutting
# their own reset leaves them known (the top's wlast since run R12).
RESET_BAD := $(RESET_BUILD)/bad

# name, level, netlist to damage, output, reset source flop, flop to cut
define reset_bad_run
	python3 checks/reset/damage.py $(3) $(RESET_BAD)/$(1).v --output $(4) --reset '$(5)' $(if $(6),--flop '$(6)') \
		> $(RESET_BAD)/$(1)_damage.log || (cat $(RESET_BAD)/$(1)_damage.log; false)
	@cat $(RESET_BAD)/$(1)_damage.log
	python3 checks/reset/filelist.py --build $(RESET_BUILD) --kit $(RESET_CELLS) --tag _$(1) \
		--top-netlist $(if $(filter twe_top,$(2)),$(RESET_BAD)/$(1).v,$(RESET_TOP_NETLIST)) \
		--partition-netlist $(if $(filter twe_top,$(2)),$(RESET_PARTITION_NETLIST),$(RESET_BAD)/$(1).v)
	! $(call reset_run,$(RESET_BUILD)/$(2)_netlist_$(1).f,$(RESET_BAD)/$(1))
	grep -q 'RESET-X FAIL' $(RESET_BAD)/$(1).log
	test "$$(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $(RESET_BAD)/$(1).log)" = "$(4)"
	@echo "reset-x-bad: $(1): $$(grep -h '^FAIL' $(RESET_BAD)/$(1).log) ($$(tail -1 $(RESET_BAD)/$(1).time))"
endef

reset-x-bad:
	@$(reset_tools)
	@mkdir -p $(RESET_BAD)
	$(call reset_bad_run,twe_top_response,twe_top,$(RESET_TOP_NETLIST),rsp_valid,u_reset_control.command_rst_n,u_command.rsp_valid)
	$(call reset_bad_run,twe_partition_count,twe_partition,$(RESET_PARTITION_NETLIST),tile_valid,reset_n$$,u_tile_queue.count[0])
