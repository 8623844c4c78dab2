# Equivalence of the final netlists to the RTL, run after the flow

EQUIV_BUILD := build/equiv
EQUIV_PARTITION_NETLIST ?= build/flow/twe_partition/9_final.v
EQUIV_TOP_NETLIST ?= build/flow/twe_top/9_final.v
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3000

.PHONY: equiv equiv-partition equiv-top equiv-bad

# Cell functions come from the slow corner's libraries, as in synthesis.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
EQUIV_PARTITION_RTL := $(call json_files,designs/twe_partition.json)
EQUIV_TOP_RTL := $(call json_files,design.json)

# Fillers and taps have neither pins nor a Liberty function. The chains end on
# scan_out, which the RTL ties low, so the port goes on both sides.
EQUIV_COPY := --drop-cells 'FILLER*' --drop-cells 'TAPCELL*' --internal scan_out

# Gate changed in the bad copy
EQUIV_BAD_SWAP ?= AND2x2:OR2x2
EQUIV_BAD_FLOP ?= *u_packer.accumulator*

# Reference: level, sources, black boxes
define equiv_reference
	@mkdir -p $(EQUIV_BUILD)/$(1)
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(3)) \
		--remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_BUILD)/$(1)/ref.findings \
		-o $(EQUIV_BUILD)/$(1)/ref.v $(2) > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_BUILD)/$(1)/ref.log; false)
endef

# The flow's synthesis again, with its stages as hints: level, sources, black boxes
define equiv_stages
	rm -rf $(EQUIV_BUILD)/$(1)/synth
	@mkdir -p $(EQUIV_BUILD)/$(1)/synth
	THREADS=$(EQUIV_THREADS) $(SYNTH_TOOL) tools/equiv/synth_stages.tcl $(1) $(EQUIV_BUILD)/$(1)/synth \
		constraints/$(1).sdc "$(3)" $(2) > $(EQUIV_BUILD)/$(1)/synth.log 2>&1 \
		|| (tail -20 $(EQUIV_BUILD)/$(1)/synth.log; false)
endef

# Job from a template: template, netlist below the working folder, name
define equiv_job
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@NETLIST@|$(2)|" -e "s|@LIBS@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@NAME@|$(3)|g" $(1) > $(EQUIV_BUILD)/$(3).yaml
endef

# eqcheck refuses paths through a link, so it runs in the resolved folder and
# finds its inputs one level down. The exit code goes to NAME.rc.
define equiv_run
	@cd $$(realpath $(EQUIV_BUILD)) && rm -f $(1).rc $(1).json && \
		{ /usr/bin/time -f "%e s, %M kB" -o $(1).time $(EQUIV) $(1).yaml > $(1).out 2>&1; echo $$? > $(1).rc; }
	@echo "$(1): exit $$(cat $(EQUIV_BUILD)/$(1).rc), $$(tail -1 $(EQUIV_BUILD)/$(1).time)"
	@sed -n 's/.*\] \(Verdict: .*\)/    \1/p; s/.*\] \(Found difference for .*\)/    \1/p' $(EQUIV_BUILD)/$(1).out
endef

# eqcheck believes nothing in the hints, so stages of a synthesis other than
# the flow's can slow the search but never pass a wrong netlist.
define equiv_same_synthesis
	@cmp -s $(EQUIV_BUILD)/$(1)/synth/1_synth.v $(dir $(2))1_synth.v \
		&& echo "$(1): hints from a synthesis equal to $(dir $(2))1_synth.v" \
		|| echo "$(1): hints from a synthesis that differs from $(dir $(2))1_synth.v"
endef

# Partition
$(EQUIV_BUILD)/twe_partition/ref.v: $(EQUIV_PARTITION_RTL) designs/twe_partition.json
	$(call equiv_reference,twe_partition,$(EQUIV_PARTITION_RTL),)

$(EQUIV_BUILD)/twe_partition/synth/1_synth.v: $(EQUIV_PARTITION_RTL) tools/synth.tcl tools/equiv/synth_stages.tcl \
		flow/common/platform.tcl constraints/twe_partition.sdc
	$(call equiv_stages,twe_partition,$(EQUIV_PARTITION_RTL),)

$(EQUIV_BUILD)/twe_partition/net.v: $(EQUIV_PARTITION_NETLIST) checks/equiv/netlist_copy.py
	python3 checks/equiv/netlist_copy.py $< $@ $(EQUIV_COPY) > $@.log || (cat $@.log; false)

equiv-partition: $(EQUIV_BUILD)/twe_partition/ref.v $(EQUIV_BUILD)/twe_partition/synth/1_synth.v \
		$(EQUIV_BUILD)/twe_partition/net.v
	$(call equiv_same_synthesis,twe_partition,$(EQUIV_PARTITION_NETLIST))
	@$(call equiv_job,tools/equiv/twe_partition.yaml.in,twe_partition/net.v,twe_partition)
	$(call equiv_run,twe_partition)
	@test "$$(cat $(EQUIV_BUILD)/twe_partition.rc)" = 0

# Top, with the partition as a black box
$(EQUIV_BUILD)/twe_top/ref.v: $(EQUIV_TOP_RTL) design.json
	$(call equiv_reference,twe_top,$(EQUIV_TOP_RTL),twe_partition)

$(EQUIV_BUILD)/twe_top/synth/1_synth.v: $(EQUIV_TOP_RTL) tools/synth.tcl tools/equiv/synth_stages.tcl \
		flow/common/platform.tcl constraints/twe_top.sdc
	$(call equiv_stages,twe_top,$(EQUIV_TOP_RTL),twe_partition)

$(EQUIV_BUILD)/twe_top/net.v: $(EQUIV_TOP_NETLIST) checks/equiv/netlist_copy.py
	python3 checks/equiv/netlist_copy.py $< $@ $(EQUIV_COPY) > $@.log || (cat $@.log; false)

equiv-top: $(EQUIV_BUILD)/twe_top/ref.v $(EQUIV_BUILD)/twe_top/synth/1_synth.v $(EQUIV_BUILD)/twe_top/net.v
	$(call equiv_same_synthesis,twe_top,$(EQUIV_TOP_NETLIST))
	@$(call equiv_job,tools/equiv/twe_top.yaml.in,twe_top/net.v,twe_top)
	$(call equiv_run,twe_top)
	@test "$$(cat $(EQUIV_BUILD)/twe_top.rc)" = 0

# Both levels, the top also after a failure of the partition
equiv:
	@status=0; \
	for level in partition top; do \
		$(MAKE) --no-print-directory equiv-$$level || status=1; \
	done; \
	exit $$status

# A copy of the partition with one gate changed on the packer's data path
# must end as not equivalent (exit 1). No answer or a refused job is no
# evidence that the check can fail, so only exit 1 passes.
$(EQUIV_BUILD)/bad/net.v: $(EQUIV_PARTITION_NETLIST) checks/equiv/netlist_copy.py
	@mkdir -p $(@D)
	python3 checks/equiv/netlist_copy.py $< $@ $(EQUIV_COPY) \
		--swap $(EQUIV_BAD_SWAP) --before-flop '$(EQUIV_BAD_FLOP)' > $@.log || (cat $@.log; false)

equiv-bad: $(EQUIV_BUILD)/twe_partition/ref.v $(EQUIV_BUILD)/twe_partition/synth/1_synth.v $(EQUIV_BUILD)/bad/net.v
	@sed -n 's/^changed /bad: changed /p' $(EQUIV_BUILD)/bad/net.v.log
	@$(call equiv_job,tools/equiv/twe_partition.yaml.in,bad/net.v,bad)
	$(call equiv_run,bad)
	@test "$$(cat $(EQUIV_BUILD)/bad.rc)" = 1
	@echo "equiv-bad: the changed gate was found"
