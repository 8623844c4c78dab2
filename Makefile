# Attock-TWE build

include tools/flow.mk
include tools/equiv.mk

FLOW := build/flow
PART := $(FLOW)/twe_partition
TOP := $(FLOW)/twe_top
BLOCK := $(PART)/abstract
REPORTS := $(FLOW)/reports

PART_RTL := $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv))
TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/spine/*.sv rtl/partition/*.sv))
COMMON_TCL := flow/common/platform.tcl flow/common/views.tcl flow/common/clock_report.tcl \
	flow/common/stage_report.tcl $(PNR_HOOKS)

# The top's layout reads the partition as its signed-off views (view) or as
# the budget model written from them (budget), whose boundary arcs say what
# the partition's budgets promise rather than what its layout does; with
# routing, the views up to the tree and the model on the routes (below).
PARTITION_MODEL ?= routing
# The model's clock tree path: as the view gives it (view), or the mean
# register arrival (mean), which the tree then balances with the spine's flops
MODEL_CLOCK ?= view
# A setup repair of the placed tree with the shift constraints, for paths that
# only shift times (1) or none (0)
TOP_SHIFT_REPAIR ?= 0
MODEL := $(PART)/budget_model
TOP_BLOCK := $(if $(filter budget,$(PARTITION_MODEL)),$(MODEL),$(BLOCK))
# With routing, the stages on global and detailed routes read the budget model
# and the rest the views: placement and tree stay as with the views, and the
# repairs on the routes work to the budgets.
ROUTE_BLOCK := $(if $(filter budget routing,$(PARTITION_MODEL)),$(MODEL),$(BLOCK))

# The top reads the partition's views from this stage. 5_place gives views
# with ideal clocks, for a quick look at the top before the partition is routed.
ABSTRACT_STAGE ?= 9_final

.PHONY: all synth floorplan scan gplace place cts groute route final gds views abstract images doc-images spine-size flow-clean tool-versions
.PHONY: partition-synth partition-floorplan partition-scan partition-gplace partition-place
.PHONY: partition-cts partition-groute partition-route partition-final partition-gds
.PHONY: top-synth top-floorplan top-scan top-gplace top-place
.PHONY: top-cts top-groute top-route top-final top-gds
.PHONY: check-floorplan check-floorplan-bad
.PHONY: FORCE

all: place

synth: partition-synth top-synth
floorplan: partition-floorplan top-floorplan
scan: partition-scan top-scan
gplace: partition-gplace top-gplace
place: partition-place top-place images
cts: partition-cts top-cts
groute: partition-groute top-groute
route: partition-route top-route
final: partition-final top-final
gds: partition-gds top-gds
views: abstract

partition-synth: $(PART)/1_synth.v
partition-floorplan: $(PART)/2_floorplan.odb
partition-scan: $(PART)/3_scan.odb
partition-gplace: $(PART)/4_gplace.odb
partition-place: $(PART)/5_place.odb $(REPORTS)/twe_partition_place.txt
partition-cts: $(PART)/6_cts.odb
partition-groute: $(PART)/7_groute.odb
partition-route: $(PART)/8_route.odb
partition-final: $(PART)/9_final.odb
partition-gds: $(PART)/9_final.gds $(FLOW)/twe_partition_final.png
abstract: $(BLOCK)/twe_partition_SS.lib

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-gplace: $(TOP)/4_gplace.odb
top-place: $(TOP)/5_place.odb $(REPORTS)/twe_top_place.txt
top-cts: $(TOP)/6_cts.odb
top-groute: $(TOP)/7_groute.odb
top-route: $(TOP)/8_route.odb
top-final: $(TOP)/9_final.odb
top-gds: $(TOP)/9_final.gds $(FLOW)/twe_top_final.png

images: $(FLOW)/twe_partition_place.png $(FLOW)/twe_top_place.png

# A stage reruns only when the content of its inputs changes. Each .sum holds
# the inputs' hashes and is rewritten only when one of them differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage runs: level, build folder, script, log, and for the top the folder of
# the partition's views if not TOP_BLOCK
define run_layout
	LEVEL=$(1) BUILD_DIR=$(2) REPORT_DIR=$(REPORTS) BLOCK_DIR=$(if $(filter twe_top,$(1)),$(or $(5),$(TOP_BLOCK))) \
		PARTITION_MODEL=$(PARTITION_MODEL) \
		$(PNR) $(3) > $(4) 2>&1 || (tail -30 $(4); false)
endef

# GDS merge of a final DEF with the cells' layouts, in KLayout with the
# platform's layer map: build folder, blocks' GDS, log
GDS_MERGE = klayout -zz -r flow/common/gds.py -rd flow_home=$(FLOW_HOME)
define run_gds
	$(GDS_MERGE) -rd def=$(1)/9_final.def -rd out=$(1)/9_final.gds -rd blocks="$(2)" \
		> $(3) 2>&1 || (tail -30 $(3); false)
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

$(PART)/6_cts.sum: $(PART)/5_place.odb flow/partition/cts.tcl flow/common/scan_reorder.tcl flow/common/scan_chains.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/6_cts.odb: $(PART)/6_cts.sum
	$(call run_layout,twe_partition,$(PART),flow/partition/cts.tcl,$(PART)/6_cts.log)

$(PART)/7_groute.sum: $(PART)/6_cts.odb flow/common/global_route.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/7_groute.odb: $(PART)/7_groute.sum
	$(call run_layout,twe_partition,$(PART),flow/common/global_route.tcl,$(PART)/7_groute.log)

$(PART)/8_route.sum: $(PART)/7_groute.odb flow/common/detail_route.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/8_route.odb: $(PART)/8_route.sum
	$(call run_layout,twe_partition,$(PART),flow/common/detail_route.tcl,$(PART)/8_route.log)

$(PART)/8_eco.sum: $(PART)/8_route.odb flow/common/eco.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/8_eco.odb: $(PART)/8_eco.sum
	$(call run_layout,twe_partition,$(PART),flow/common/eco.tcl,$(PART)/8_eco.log)

$(PART)/9_final.sum: $(PART)/8_eco.odb flow/common/final.tcl flow/common/typical_clock.tcl flow/partition/settings.tcl \
		$(COMMON_TCL) constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(PART)/9_final.odb: $(PART)/9_final.sum
	$(call run_layout,twe_partition,$(PART),flow/common/final.tcl,$(PART)/9_final.log)
	$(call run_layout,twe_partition,$(PART),flow/common/typical_clock.tcl,$(PART)/9_typical.log)

$(PART)/9_final.gds: $(PART)/9_final.odb flow/common/gds.py
	$(call run_gds,$(PART),,$(PART)/9_final_gds.log)

# Partition views for the top, one session a corner
$(BLOCK)/views.sum: $(PART)/$(ABSTRACT_STAGE).odb flow/partition/abstract.tcl $(COMMON_TCL) \
		constraints/twe_partition.sdc FORCE
	$(hash_inputs)
$(BLOCK)/twe_partition_SS.lib: $(BLOCK)/views.sum
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner VIEW_STAGE=$(ABSTRACT_STAGE) \
		$(call run_layout,twe_partition,$(PART),flow/partition/abstract.tcl,$(BLOCK)/$$corner.log) || exit 1; \
	done

# Budget model of the partition, from its views and its sign-off budgets
$(foreach corner,SS TT FF,$(REPORTS)/twe_partition_views_$(corner).txt) $(BLOCK)/twe_partition_TT.lib $(BLOCK)/twe_partition_FF.lib $(BLOCK)/twe_partition.lef: $(BLOCK)/twe_partition_SS.lib ;
$(MODEL)/views.sum: $(BLOCK)/twe_partition_SS.lib $(MODEL)/options $(BLOCK)/twe_partition_TT.lib $(BLOCK)/twe_partition_FF.lib \
		$(BLOCK)/twe_partition.lef $(foreach corner,SS TT FF,$(REPORTS)/twe_partition_views_$(corner).txt) \
		flow/top/budget_model.py checks/budget_check.py signoff/twe_partition.toml signoff/twe_partition.limits.toml FORCE
	$(hash_inputs)
$(MODEL)/options: FORCE
	@mkdir -p $(@D)
	@echo "clock $(MODEL_CLOCK)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(MODEL)/twe_partition_SS.lib: $(MODEL)/views.sum
	cp $(BLOCK)/twe_partition.lef $(MODEL)/twe_partition.lef
	for corner in SS TT FF; do \
		python3 flow/top/budget_model.py --view $(BLOCK)/twe_partition_$$corner.lib \
			--views-report $(REPORTS)/twe_partition_views_$$corner.txt --config signoff/twe_partition.toml \
			--clock $(MODEL_CLOCK) --out $(MODEL)/twe_partition_$$corner.lib.part --summary $(MODEL)/summary_$$corner.txt || exit 1; \
		mv $(MODEL)/twe_partition_$$corner.lib.part $(MODEL)/twe_partition_$$corner.lib; \
	done

# Top
$(TOP)/1_synth.sum: $(TOP_RTL) tools/synth.tcl flow/common/platform.tcl constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	$(SYNTH) twe_top $(TOP) constraints/twe_top.sdc twe_partition $(TOP_RTL) > $(TOP)/1_synth.log 2>&1 \
		|| (tail -30 $(TOP)/1_synth.log; false)
	@mkdir -p $(REPORTS)
	cp $(TOP)/synth_results.txt $(REPORTS)/twe_top_synth.txt

$(TOP)/2_floorplan.sum: $(TOP)/1_synth.v $(TOP_BLOCK)/twe_partition_SS.lib flow/top/floorplan.tcl flow/top/pins.tcl \
		flow/top/pdn.tcl $(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call run_layout,twe_top,$(TOP),flow/top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/3_scan.sum: $(TOP)/2_floorplan.odb flow/common/scan_swap.tcl $(COMMON_TCL) FORCE
	$(hash_inputs)
$(TOP)/3_scan.odb: $(TOP)/3_scan.sum
	$(call run_layout,twe_top,$(TOP),flow/common/scan_swap.tcl,$(TOP)/3_scan.log)

$(TOP)/4_gplace.sum: $(TOP)/3_scan.odb $(TOP_BLOCK)/twe_partition_SS.lib flow/common/global_place.tcl flow/common/scan_stitch.tcl \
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

$(TOP)/6_cts.sum: $(TOP)/5_place.odb $(TOP_BLOCK)/twe_partition_SS.lib flow/top/cts.tcl $(if $(filter 1,$(TOP_SHIFT_REPAIR)),flow/top/shift_repair.tcl) \
		flow/top/port_registers.tcl flow/top/tree_margins.tcl \
		flow/common/scan_reorder.tcl flow/common/scan_chains.tcl \
		flow/top/settings.tcl \
		$(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/6_cts.odb: $(TOP)/6_cts.sum
	$(call run_layout,twe_top,$(TOP),flow/top/cts.tcl,$(TOP)/6_cts.log)
	$(if $(filter 1,$(TOP_SHIFT_REPAIR)),$(call run_layout,twe_top,$(TOP),flow/top/shift_repair.tcl,$(TOP)/6_shift.log))

$(TOP)/7_groute.sum: $(TOP)/6_cts.odb flow/common/global_route.tcl flow/top/groute_clock.tcl flow/top/boundary_registers.tcl $(ROUTE_BLOCK)/twe_partition_SS.lib \
		flow/top/tree_margins.tcl flow/top/settings.tcl constraints/twe_partition_budgets.sdc constraints/twe_partition.sdc \
		$(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/7_groute.odb: $(TOP)/7_groute.sum
	$(call run_layout,twe_top,$(TOP),flow/common/global_route.tcl,$(TOP)/7_groute.log,$(ROUTE_BLOCK))

$(TOP)/8_route.sum: $(TOP)/7_groute.odb flow/common/detail_route.tcl flow/top/tree_margins.tcl flow/top/settings.tcl $(ROUTE_BLOCK)/twe_partition_SS.lib \
		$(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/8_route.odb: $(TOP)/8_route.sum
	$(call run_layout,twe_top,$(TOP),flow/common/detail_route.tcl,$(TOP)/8_route.log,$(ROUTE_BLOCK))

$(TOP)/8_eco.sum: $(TOP)/8_route.odb flow/common/eco.tcl flow/top/eco_fixes.tcl flow/top/test_trees.tcl flow/top/scan_ends.tcl flow/common/scan_chains.tcl flow/top/boundary_registers.tcl flow/top/tree_margins.tcl flow/top/settings.tcl $(ROUTE_BLOCK)/twe_partition_SS.lib \
		$(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/8_eco.odb: $(TOP)/8_eco.sum
	$(call run_layout,twe_top,$(TOP),flow/common/eco.tcl,$(TOP)/8_eco.log,$(ROUTE_BLOCK))

$(TOP)/9_final.sum: $(TOP)/8_eco.odb flow/common/final.tcl flow/top/tree_margins.tcl flow/common/typical_clock.tcl flow/top/settings.tcl \
		$(COMMON_TCL) constraints/twe_top.sdc FORCE
	$(hash_inputs)
$(TOP)/9_final.odb: $(TOP)/9_final.sum
	$(call run_layout,twe_top,$(TOP),flow/common/final.tcl,$(TOP)/9_final.log)
	$(call run_layout,twe_top,$(TOP),flow/common/typical_clock.tcl,$(TOP)/9_typical.log)

$(TOP)/9_final.gds: $(TOP)/9_final.odb $(PART)/9_final.gds flow/common/gds.py
	$(call run_gds,$(TOP),$(PART)/9_final.gds,$(TOP)/9_final_gds.log)

# Pictures of the placed and routed levels
$(FLOW)/twe_partition_place.png: $(PART)/5_place.odb flow/common/image.tcl
	LEVEL=twe_partition BUILD_DIR=$(PART) REPORT_DIR=$(REPORTS) IMAGE=$@ \
		$(VIEW) flow/common/image.tcl > $(PART)/5_image.log 2>&1 || (tail -30 $(PART)/5_image.log; false)
$(FLOW)/twe_top_place.png: $(TOP)/5_place.odb flow/common/image.tcl
	LEVEL=twe_top BUILD_DIR=$(TOP) REPORT_DIR=$(REPORTS) BLOCK_DIR=$(BLOCK) IMAGE=$@ \
		$(VIEW) flow/common/image.tcl > $(TOP)/5_image.log 2>&1 || (tail -30 $(TOP)/5_image.log; false)
$(FLOW)/twe_partition_final.png: $(PART)/9_final.odb flow/common/image.tcl
	LEVEL=twe_partition BUILD_DIR=$(PART) REPORT_DIR=$(REPORTS) IMAGE=$@ IMAGE_STAGE=9_final \
		$(VIEW) flow/common/image.tcl > $(PART)/9_image.log 2>&1 || (tail -30 $(PART)/9_image.log; false)
$(FLOW)/twe_top_final.png: $(TOP)/9_final.odb flow/common/image.tcl
	LEVEL=twe_top BUILD_DIR=$(TOP) REPORT_DIR=$(REPORTS) BLOCK_DIR=$(BLOCK) IMAGE=$@ IMAGE_STAGE=9_final \
		$(VIEW) flow/common/image.tcl > $(TOP)/9_image.log 2>&1 || (tail -30 $(TOP)/9_image.log; false)

# The committed pictures in doc/images are these, scaled down by ImageMagick
doc-images: $(FLOW)/twe_partition_final.png $(FLOW)/twe_top_final.png
	convert $(FLOW)/twe_partition_final.png -resize 900x doc/images/twe_partition_final.png
	convert $(FLOW)/twe_top_final.png -resize 1200x doc/images/twe_top_final.png

# Cells of the spine by unit, read from the netlists as they stand. It names
# no flow stage, so that it never starts one.
spine-size:
	python3 doc/spine_size.py $(TOP)

tool-versions:
	@$(TOOL_VERSIONS)

flow-clean:
	rm -rf $(FLOW)

FORCE:

include checks.mk
include checks/handoff.mk
