# Attock-TWE build

include tools/flow.mk

FLOW := build/flow
PART := $(FLOW)/twe_partition
TOP := $(FLOW)/twe_top
BLOCK := $(PART)/abstract
REPORTS := $(FLOW)/reports

PART_RTL := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/spine/*.sv rtl/partition/*.sv))
COMMON_TCL := flow/common/platform.tcl flow/common/views.tcl

.PHONY: all synth floorplan scan gplace place abstract images flow-clean tool-versions
.PHONY: partition-synth partition-floorplan partition-scan partition-gplace partition-place
.PHONY: top-synth top-floorplan top-scan top-gplace top-place
.PHONY: check-floorplan check-floorplan-bad
.PHONY: FORCE

all: place

synth: partition-synth top-synth
floorplan: partition-floorplan top-floorplan
scan: partition-scan top-scan
gplace: partition-gplace top-gplace
place: partition-place top-place images

partition-synth: $(PART)/1_synth.v
partition-floorplan: $(PART)/2_floorplan.odb
partition-scan: $(PART)/3_scan.odb
partition-gplace: $(PART)/4_gplace.odb
partition-place: $(PART)/5_place.odb $(REPORTS)/twe_partition_place.txt
abstract: $(BLOCK)/twe_partition_SS.lib

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-gplace: $(TOP)/4_gplace.odb
top-place: $(TOP)/5_place.odb $(REPORTS)/twe_top_place.txt

images: $(FLOW)/twe_partition_place.png $(FLOW)/twe_top_place.png

# A stage reruns only when the content of its inputs changes. Each .sum holds
# the inputs' hashes and is rewritten only when one of them differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage runs: level, build folder, script, log
define run_layout
	LEVEL=$(1) BUILD_DIR=$(2) REPORT_DIR=$(REPORTS) BLOCK_DIR=$(if $(filter twe_top,$(1)),$(BLOCK)) \
		$(PNR) $(3) > $(4) 2>&1 || (tail -30 $(4); false)
endef

# Partition
$(PART)/1_synth.sum: $(PART_RTL) tools/synth.tcl flow/common/platform.tcl constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/1_synth.v: $(PART)/1_synth.sum
	$(SYNTH) twe_partition $(PART) constraints/twe_partition.sdc "" $(PART_RTL) > $(PART)/1_synth.log 2>&1 \
		|| (tail -30 $(PART)/1_synth.log; false)
	@mkdir -p $(REPORTS)
	cp $(PART)/synth_results.txt $(REPORTS)/twe_partition_synth.txt

$(PART)/2_floorplan.sum: $(PART)/1_synth.v flow/partition/floorplan.tcl flow/partition/pins.tcl \
		flow/partition/pdn.tcl $(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/2_floorplan.odb: $(PART)/2_floorplan.sum
	$(call run_layout,twe_partition,$(PART),flow/partition/floorplan.tcl,$(PART)/2_floorplan.log)

$(PART)/3_scan.sum: $(PART)/2_floorplan.odb flow/common/scan_swap.tcl $(COMMON_TCL) FORCE
	$(hash_inputs)
$(PART)/3_scan.odb: $(PART)/3_scan.sum
	$(call run_layout,twe_partition,$(PART),flow/common/scan_swap.tcl,$(PART)/3_scan.log)

$(PART)/4_gplace.sum: $(PART)/3_scan.odb flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/4_gplace.odb: $(PART)/4_gplace.sum
	$(call run_layout,twe_partition,$(PART),flow/common/global_place.tcl,$(PART)/4_gplace.log)

$(PART)/5_place.sum: $(PART)/4_gplace.odb flow/common/detail_place.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/5_place.odb: $(PART)/5_place.sum
	$(call run_layout,twe_partition,$(PART),flow/common/detail_place.tcl,$(PART)/5_place.log)

$(REPORTS)/twe_partition_place.txt: $(PART)/5_place.odb flow/common/report.tcl
	$(call run_layout,twe_partition,$(PART),flow/common/report.tcl,$(PART)/5_report.log)

# Partition views for the top, one session a corner
$(BLOCK)/views.sum: $(PART)/5_place.odb flow/partition/abstract.tcl $(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(BLOCK)/twe_partition_SS.lib: $(BLOCK)/views.sum
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner $(call run_layout,twe_partition,$(PART),flow/partition/abstract.tcl,$(BLOCK)/$$corner.log) || exit 1; \
	done

# Top
$(TOP)/1_synth.sum: $(TOP_RTL) tools/synth.tcl flow/common/platform.tcl constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(SYNTH) twe_top $(TOP) constraints/twe_top.sdc twe_partition $(TOP_RTL) > $(TOP)/1_synth.log 2>&1 \
		|| (tail -30 $(TOP)/1_synth.log; false)
	@mkdir -p $(REPORTS)
	cp $(TOP)/synth_results.txt $(REPORTS)/twe_top_synth.txt

$(TOP)/2_floorplan.sum: $(TOP)/1_synth.v $(BLOCK)/twe_partition_SS.lib flow/top/floorplan.tcl flow/top/pins.tcl \
		flow/top/pdn.tcl $(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call run_layout,twe_top,$(TOP),flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_scan.sum: $(TOP)/2_floorplan.odb flow/common/scan_swap.tcl $(COMMON_TCL) FORCE
	$(hash_inputs)
$(TOP)/3_scan.odb: $(TOP)/3_scan.sum
	$(call run_layout,twe_top,$(TOP),flow/common/scan_swap.tcl,$(TOP)/3_scan.log)

$(TOP)/4_gplace.sum: $(TOP)/3_scan.odb $(BLOCK)/twe_partition_SS.lib flow/common/global_place.tcl flow/common/scan_stitch.tcl \
		flow/top/settings.tcl $(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/4_gplace.odb: $(TOP)/4_gplace.sum
	$(call run_layout,twe_top,$(TOP),flow/common/global_place.tcl,$(TOP)/4_gplace.log)

$(TOP)/5_place.sum: $(TOP)/4_gplace.odb flow/common/detail_place.tcl flow/top/settings.tcl \
		$(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/5_place.odb: $(TOP)/5_place.sum
	$(call run_layout,twe_top,$(TOP),flow/common/detail_place.tcl,$(TOP)/5_place.log)

$(REPORTS)/twe_top_place.txt: $(TOP)/5_place.odb flow/common/report.tcl
	$(call run_layout,twe_top,$(TOP),flow/common/report.tcl,$(TOP)/5_report.log)

# Pictures of the placed levels
$(FLOW)/twe_partition_place.png: $(PART)/5_place.odb flow/common/image.tcl
	LEVEL=twe_partition BUILD_DIR=$(PART) REPORT_DIR=$(REPORTS) IMAGE=$@ \
		$(VIEW) flow/common/image.tcl > $(PART)/5_image.log 2>&1 || (tail -30 $(PART)/5_image.log; false)
$(FLOW)/twe_top_place.png: $(TOP)/5_place.odb flow/common/image.tcl
	LEVEL=twe_top BUILD_DIR=$(TOP) REPORT_DIR=$(REPORTS) BLOCK_DIR=$(BLOCK) IMAGE=$@ \
		$(VIEW) flow/common/image.tcl > $(TOP)/5_image.log 2>&1 || (tail -30 $(TOP)/5_image.log; false)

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

tool-versions:
	@$(TOOL_VERSIONS)

flow-clean:
	rm -rf $(FLOW)

FORCE:

include checks.mk
