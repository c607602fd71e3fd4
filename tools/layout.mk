# Included by the top Makefile, which runs from the repository root, after
# tools.mk (LAYPNR, KIT_DIR, SYN_DIR).

OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_DIR ?= build/pnr
PNR_THREADS ?= 8

# One laypnr run per stage, each reading the database of the stage before;
# a fourth argument sets more of the environment. With LAYOUT_STRICT=1 each
# stage but the views runs under --no-guess and ends on its own checks
# (layout_checks.tcl).
LAYOUT_STRICT ?= 0
layout_command = $(if $(and $(filter 1,$(LAYOUT_STRICT)),$(filter-out abstract,$(1))),\
	STAGE=$(1) $(LAYPNR) --no-guess -exit tools/layout_checks.tcl,\
	$(LAYPNR) -exit flow/$(1).tcl)
layout_run = mkdir -p $(PNR_DIR)/$(1) && \
	DESIGN=$(1) THREADS=$(PNR_THREADS) LAYOUT_OPTIONS=tools/layout_options.tcl $(4) $(call layout_command,$(2)) > $(PNR_DIR)/$(1)/$(3).log 2>&1 || \
	{ rm -f $@; tail -30 $(PNR_DIR)/$(1)/$(3).log; exit 1; }

LAYOUT_COMMON = $(call content,flow/settings.tcl) $(call content,flow/tracks.tcl)
ROUTED_PARASITICS = $(call content,scripts/extract_spef.tcl scripts/spef_corners.py)

# final files and views, outside the stage folders
PARTITION_VIEWS = build/gsd_partition/views
PARTITION_VIEW_FILES = $(PARTITION_VIEWS)/gsd_partition.lef \
	$(foreach corner,slow typ fast,$(PARTITION_VIEWS)/gsd_partition_$(corner).lib)
PARTITION_GDS = build/gsd_partition/final/final.gds

# GDS merge from the kit's cells and memory
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_LEFS = $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef
KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(SRAM_NAME).gds

define layout_rules
$(PNR_DIR)/$(1)/1_floorplan.odb: $(SYN_DIR)/$(1)/$(1).v $(call content,constraints/$(1).sdc) $(KIT_DIR)/allowed_cells.txt \
		$(LAYOUT_COMMON) $(call content,tools/layout_options.tcl) $(call content,flow/floorplan.tcl) $(call content,flow/$(2)/floorplan.tcl) $(3)
	$$(call layout_run,$(1),floorplan,1_floorplan)

$(PNR_DIR)/$(1)/2_scan_swap.odb: $(PNR_DIR)/$(1)/1_floorplan.odb $(call content,flow/scan_swap.tcl)
	$$(call layout_run,$(1),scan_swap,2_scan_swap)

$(PNR_DIR)/$(1)/3_power_grid.odb: $(PNR_DIR)/$(1)/2_scan_swap.odb $(call content,flow/power_grid.tcl) $(call content,flow/$(2)/power_grid.tcl)
	$$(call layout_run,$(1),power_grid,3_power_grid)

$(PNR_DIR)/$(1)/4_global_place.odb: $(PNR_DIR)/$(1)/3_power_grid.odb $(call content,flow/global_place.tcl)
	$$(call layout_run,$(1),global_place,4_global_place)

$(PNR_DIR)/$(1)/5_scan_stitch.odb: $(PNR_DIR)/$(1)/4_global_place.odb $(call content,flow/scan_stitch.tcl) $(call content,flow/$(2)/scan.tcl)
	$$(call layout_run,$(1),scan_stitch,5_scan_stitch)

$(PNR_DIR)/$(1)/6_detail_place.odb: $(PNR_DIR)/$(1)/5_scan_stitch.odb $(call content,flow/detail_place.tcl) $(call content,flow/buffer_trees.tcl) \
		$(call content,flow/spare_cells.tcl)
	$$(call layout_run,$(1),detail_place,6_detail_place)

$(PNR_DIR)/$(1)/7_clock_tree.odb: $(PNR_DIR)/$(1)/6_detail_place.odb $(call content,flow/clock_tree.tcl)
	$$(call layout_run,$(1),clock_tree,7_clock_tree)

$(PNR_DIR)/$(1)/8_global_route.odb: $(PNR_DIR)/$(1)/7_clock_tree.odb $(call content,flow/global_route.tcl) \
		$(call content,$(wildcard flow/$(2)/antennas.tcl))
	$$(call layout_run,$(1),global_route,8_global_route)

$(PNR_DIR)/$(1)/9_detail_route.odb: $(PNR_DIR)/$(1)/8_global_route.odb $(call content,flow/detail_route.tcl) $(ROUTED_PARASITICS)
	$$(call layout_run,$(1),detail_route,9_detail_route)

$(PNR_DIR)/$(1)/10_final.odb: $(PNR_DIR)/$(1)/9_detail_route.odb $(call content,flow/final.tcl) $(ROUTED_PARASITICS)
	$$(call layout_run,$(1),final,10_final)

build/$(1)/final/final.gds: $(PNR_DIR)/$(1)/10_final.odb $(call content,flow/gds.py) $(5)
	$(KLAYOUT) -zz -r flow/gds.py -rd design_def=build/$(1)/final/final.def -rd layer_map=$(LAYER_MAP) \
		-rd lefs="$(KIT_LEFS) $(4)" -rd cell_gds="$(KIT_GDS) $(5)" -rd out=$$@ \
		> $(PNR_DIR)/$(1)/gds.log 2>&1 || { rm -f $$@; tail -20 $(PNR_DIR)/$(1)/gds.log; exit 1; }
	tail -1 $(PNR_DIR)/$(1)/gds.log

$(PNR_DIR)/$(1)/%.png: $(PNR_DIR)/$(1)/%.odb $(call content,flow/picture.tcl)
	DESIGN=$(1) STAGE=$$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
		> $(PNR_DIR)/$(1)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/picture.log; exit 1; }

.PHONY: check-floorplan-$(1) check-floorplan-routed-$(1)
check-floorplan-$(1): $(PNR_DIR)/$(1)/6_detail_place.odb $(call content,scripts/check_floorplan.tcl)
	DESIGN=$(1) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# CHECK_DEF=FILE checks that layout in place of the build's own
check-floorplan-routed-$(1): $(or $(CHECK_DEF),$(call stage_db,$(1),10_final).odb) $(call content,scripts/check_floorplan.tcl)
	CHECK_DEF=$(or $(CHECK_DEF),$(call stage_db,$(1),10_final).def) DESIGN=$(1) STAGE=10_final $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef

$(eval $(call layout_rules,gsd_partition,partition,,,))
$(eval $(call layout_rules,gsd_top,top,$(PARTITION_VIEW_FILES),$(PARTITION_VIEWS)/gsd_partition.lef,$(PARTITION_GDS)))

# abstract and timing views of the finished partition, one session a corner
PARTITION_VIEW_INPUTS = $(PNR_DIR)/gsd_partition/10_final.odb $(call content,flow/abstract.tcl)

$(PARTITION_VIEWS)/gsd_partition_fast.lib: $(PARTITION_VIEW_INPUTS)
	$(call layout_run,gsd_partition,abstract,abstract_fast,CORNER=fast)

$(PARTITION_VIEWS)/gsd_partition_typ.lib: $(PARTITION_VIEW_INPUTS)
	$(call layout_run,gsd_partition,abstract,abstract_typ,CORNER=typ)

$(PARTITION_VIEWS)/gsd_partition.lef $(PARTITION_VIEWS)/gsd_partition_slow.lib &: $(PARTITION_VIEW_INPUTS)
	$(call layout_run,gsd_partition,abstract,abstract_slow,CORNER=slow)

.PHONY: place-partition route-partition place-top route-top global-place-partition test-check-floorplan
.PHONY: views-partition gds-partition gds-top
place-partition: $(PNR_DIR)/gsd_partition/6_detail_place.png check-floorplan-gsd_partition
route-partition: $(PNR_DIR)/gsd_partition/9_detail_route.png
views-partition: $(PARTITION_VIEW_FILES)
gds-partition: build/gsd_partition/final/final.gds views-partition
place-top: $(PNR_DIR)/gsd_top/6_detail_place.png check-floorplan-gsd_top
route-top: $(PNR_DIR)/gsd_top/9_detail_route.png
gds-top: build/gsd_top/final/final.gds
global-place-partition: $(PNR_DIR)/gsd_partition/4_global_place.odb

test-check-floorplan: $(PNR_DIR)/gsd_partition/6_detail_place.odb
	tests/cases/check_floorplan_moved_pin.sh
	tests/cases/check_floorplan_removed_cluster.sh
	tests/cases/check_floorplan_released_spare.sh

# the top with every one of its own clk flops on chain 8, and without one of
# its west column's spare clusters
.PHONY: test-check-floorplan-chains
test-check-floorplan-chains: $(PNR_DIR)/gsd_top/6_detail_place.odb
	tests/cases/check_floorplan_unbalanced_chains.sh
	LEVEL=gsd_top CLUSTER=c02 tests/cases/check_floorplan_removed_cluster.sh

# The clock tree stage stops where the memories' clock does not lead their
# capture registers by the lead it is given. A tree built without the lead,
# with the memories balanced against the registers under a skew bound of
# 0.15 ns and no later clock on the capture registers, must stop it.
MEMORY_LEAD_CASE = $(PNR_DIR)/cases/memory_clock_lead
.PHONY: test-memory-clock-lead
test-memory-clock-lead: $(PNR_DIR)/gsd_partition/6_detail_place.odb
	@rm -rf $(MEMORY_LEAD_CASE) && mkdir -p $(MEMORY_LEAD_CASE) && cp $< $(MEMORY_LEAD_CASE)/
	@if DESIGN=gsd_partition THREADS=$(PNR_THREADS) LAYOUT_OPTIONS=tools/layout_options.tcl RESULTS_DIR=$(MEMORY_LEAD_CASE) \
		TREE_MAX_SKEW=0.15 CAPTURE_CLOCK_BUFFERS=0 $(LAYPNR) -exit flow/clock_tree.tcl > $(MEMORY_LEAD_CASE)/clock_tree.log 2>&1; then \
		echo "memory_clock_lead: the clock tree stage passed a tree without the lead"; exit 1; fi
	@grep -q 'memory clock lead -*[0-9.]* ns is under [0-9.]* ns' $(MEMORY_LEAD_CASE)/clock_tree.log || \
		{ tail -20 $(MEMORY_LEAD_CASE)/clock_tree.log; echo "memory_clock_lead: no lead line"; exit 1; }
	@echo "memory_clock_lead: rejected, $$(grep -m1 'memory clock lead' $(MEMORY_LEAD_CASE)/clock_tree.log)"

.PHONY: test-check-floorplan-routed
test-check-floorplan-routed: $(PNR_DIR)/gsd_partition/10_final.odb
	tests/cases/check_floorplan_high_wire.sh

# abstract and timing views of the finished top, for the chip
TOP_VIEWS = build/gsd_top/views
TOP_VIEW_INPUTS = $(PNR_DIR)/gsd_top/10_final.odb $(call content,flow/abstract.tcl)

$(TOP_VIEWS)/gsd_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(call layout_run,gsd_top,abstract,abstract_fast,CORNER=fast)

$(TOP_VIEWS)/gsd_top_typ.lib: $(TOP_VIEW_INPUTS)
	$(call layout_run,gsd_top,abstract,abstract_typ,CORNER=typ)

$(TOP_VIEWS)/gsd_top.lef $(TOP_VIEWS)/gsd_top_slow.lib &: $(TOP_VIEW_INPUTS)
	$(call layout_run,gsd_top,abstract,abstract_slow,CORNER=slow)

.PHONY: views-top
views-top: $(TOP_VIEWS)/gsd_top.lef $(TOP_VIEWS)/gsd_top_slow.lib $(TOP_VIEWS)/gsd_top_typ.lib $(TOP_VIEWS)/gsd_top_fast.lib

# netlist after the clock tree and hold repair, for the cell-list check
$(PNR_DIR)/%/7_clock_tree.v: $(PNR_DIR)/%/7_clock_tree.odb $(call content,tools/write_netlist.tcl)
	ODB=$< NETLIST=$@ $(PNR) tools/write_netlist.tcl > $(@D)/write_netlist_7.log 2>&1 || { tail -20 $(@D)/write_netlist_7.log; exit 1; }
