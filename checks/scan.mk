# Scan shift and capture simulation of the routed netlists
# The inputs default to the live build. To check a snapshot, point all four at
# it, for example SCAN_TOP_NETLIST=build/snap/base/twe_top/9_final.v and
# SCAN_TOP_CHAINS=build/snap/base/twe_top_chains.txt.

SCAN_TOP_NETLIST ?= $(TOP)/9_final.v
SCAN_PART_NETLIST ?= $(PART)/9_final.v
SCAN_TOP_CHAINS ?= $(REPORTS)/twe_top_chains.txt
SCAN_PART_CHAINS ?= $(REPORTS)/twe_partition_chains.txt
SCAN_TOP_GOLDEN ?= $(TOP)/1_synth.v
SCAN_PART_GOLDEN ?= $(PART)/1_synth.v

SCAN := build/scansim
SCAN_MODELS := rtl/models/fakeram_256x128.v rtl/models/fakeregfile_64x64.v
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_TIMEOUT := 900

.PHONY: scan-sim scan-sim-bad

# Cell models, chain trace and golden netlist: folder, top netlist, partition
# netlist. The golden netlist is the pre-scan synthesis of each level, which
# the equivalence check ties to the RTL with scan_en low. The verdicts of the
# trace and the golden pairing are left to the report, so that the runs still
# go ahead.
define scan_prepare
	@test -n '$(value sim_build_bench)' -a -n '$(value sim_run_bench)' -a -n '$(SIM_BENCH_ZEROS)' \
		|| { echo "tools/flow.mk defines no netlist bench commands"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/runs $(1)/partition/runs
	python3 checks/scan/cells.py --platform $(SCAN_CELLS) --own checks/scan/seq_cells.v --out $(1)/cells.v \
		$(2) $(3) $(SCAN_TOP_GOLDEN) $(SCAN_PART_GOLDEN)
	-python3 checks/scan/chains.py --top $(2) --partition $(3) --top-report $(SCAN_TOP_CHAINS) \
		--partition-report $(SCAN_PART_CHAINS) --cells $(1)/cells.v $(SCAN_MODELS) --out $(1) > $(1)/trace.log 2>&1; \
		cat $(1)/trace.log
	-python3 checks/scan/golden.py --top $(2) --partition $(3) --golden-top $(SCAN_TOP_GOLDEN) \
		--golden-partition $(SCAN_PART_GOLDEN) --models $(SCAN_MODELS) --out $(1) > $(1)/golden.log 2>&1; \
		cat $(1)/golden.log
endef

# Bench build and runs of one level: level folder, cells, netlists. Each
# start state has a test run and a reference run, in which every scan flop
# and clock gate takes scan_en straight from the testbench.
scan_run = timeout $(SCAN_TIMEOUT) $(1)/model/bench $(2) +capture=$(1)/runs/$(3).txt > $(1)/runs/$(3).log 2>&1; \
	echo $$? > $(1)/runs/$(3).rc

define scan_level
	printf '%s\n' $(2) $(SCAN_MODELS) $(3) $(1)/golden.v checks/scan/scan_tb.sv > $(1)/files.f
	-timeout $(SCAN_TIMEOUT) $(call sim_build_bench,$(1)/model,scan_tb,$(1),$(1)/files.f) > $(1)/build.log 2>&1; \
		echo $$? > $(1)/build.rc; grep -E '%Error|error:' $(1)/build.log | head -20
	-$(call scan_run,$(1),$(SIM_BENCH_ZEROS),test0)
	-$(call scan_run,$(1),$(SIM_BENCH_ZEROS) +reference,reference0)
	-$(call scan_run,$(1),$(SIM_BENCH_ONES),test1)
	-$(call scan_run,$(1),$(SIM_BENCH_ONES) +reference,reference1)
endef

scan_report = python3 checks/scan/report.py --trace $(1)/trace.json --golden $(1)/golden.json --runs $(1)/runs \
	--build $(1)/build.rc --pairs test0:reference0 test1:reference1 --failures $(1)/failures.txt $(2) \
	> $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status

# The partition also runs standalone, once in four states, where an unknown
# bit at scan_out after loading shows as such.
scan-sim:
	$(call scan_prepare,$(SCAN)/check,$(SCAN_TOP_NETLIST),$(SCAN_PART_NETLIST))
	$(call scan_level,$(SCAN)/check,$(SCAN)/check/cells.v,$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST))
	$(call scan_level,$(SCAN)/check/partition,$(SCAN)/check/cells.v,$(SCAN_PART_NETLIST))
	-timeout $(SCAN_TIMEOUT) $(call sim_run_bench,scan_tb,$(SCAN)/check/partition,$(SCAN)/check/partition/files.f) \
		+capture=$(SCAN)/check/partition/runs/four_state.txt > $(SCAN)/check/partition/runs/four_state.log 2>&1; \
		echo $$? > $(SCAN)/check/partition/runs/four_state.rc
	@status=0; \
	($(call scan_report,$(SCAN)/check/partition,--flush-only four_state)) || status=1; \
	($(call scan_report,$(SCAN)/check)) || status=1; \
	exit $$status

# Damaged top: one partition copy sees scan_en a cycle late, one chain has two
# links swapped, and the gate ahead of one pix7_clk flop has its output
# inverted. Only the golden comparison can see the gate, because the test and
# reference runs share it. The check must report every required failure and
# nothing outside the damaged chains, apart from values captured from the two
# swapped flops, which are wrong in whichever chain their readers sit.
BAD_SCAN := $(SCAN)/bad

scan-sim-bad:
	$(call scan_prepare,$(BAD_SCAN)/clean,$(SCAN_TOP_NETLIST),$(SCAN_PART_NETLIST))
	python3 checks/scan/damage.py --top $(SCAN_TOP_NETLIST) --order $(BAD_SCAN)/clean/order.txt \
		--out $(BAD_SCAN)/twe_top.v --expected $(BAD_SCAN)/expected.txt
	$(call scan_prepare,$(BAD_SCAN)/check,$(BAD_SCAN)/twe_top.v,$(SCAN_PART_NETLIST))
	$(call scan_level,$(BAD_SCAN)/check,$(BAD_SCAN)/check/cells.v,$(SCAN_PART_NETLIST) $(BAD_SCAN)/twe_top.v)
	! ($(call scan_report,$(BAD_SCAN)/check))
	sed -n 's/^required //p' $(BAD_SCAN)/expected.txt | LC_ALL=C sort > $(BAD_SCAN)/required.txt
	sed -n 's/^[a-z]* //p' $(BAD_SCAN)/expected.txt | LC_ALL=C sort -u > $(BAD_SCAN)/allowed.txt
	LC_ALL=C comm -23 $(BAD_SCAN)/required.txt $(BAD_SCAN)/check/failures.txt > $(BAD_SCAN)/missed.txt
	LC_ALL=C comm -23 $(BAD_SCAN)/check/failures.txt $(BAD_SCAN)/allowed.txt > $(BAD_SCAN)/stray.txt
	@test ! -s $(BAD_SCAN)/missed.txt || { echo "scan-sim-bad: not reported:"; cat $(BAD_SCAN)/missed.txt; exit 1; }
	@test ! -s $(BAD_SCAN)/stray.txt || { echo "scan-sim-bad: failures beyond the damage:"; cat $(BAD_SCAN)/stray.txt; exit 1; }
	@echo "scan-sim-bad: failed as expected on $$(paste -sd, $(BAD_SCAN)/check/failures.txt)"
