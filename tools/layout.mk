# Included by the top Makefile, which runs from the repository root, after
# tools.mk (LAYPNR, KIT_DIR, SYN_DIR).

OPENROAD ?= openroad
PNR_DIR ?= build/pnr
PNR_THREADS ?= 4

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

$(PNR_DIR)/$(1)/6_detail_place.odb: $(PNR_DIR)/$(1)/5_scan_stitch.odb $(call content,flow/detail_place.tcl)
	$$(call layout_run,$(1),detail_place,6_detail_place)

$(PNR_DIR)/$(1)/7_clock_tree.odb: $(PNR_DIR)/$(1)/6_detail_place.odb $(call content,flow/clock_tree.tcl)
	$$(call layout_run,$(1),clock_tree,7_clock_tree)

$(PNR_DIR)/$(1)/8_global_route.odb: $(PNR_DIR)/$(1)/7_clock_tree.odb $(call content,flow/global_route.tcl)
	$$(call layout_run,$(1),global_route,8_global_route)

$(PNR_DIR)/$(1)/9_detail_route.odb: $(PNR_DIR)/$(1)/8_global_route.odb $(call content,flow/detail_route.tcl)
	$$(call layout_run,$(1),detail_route,9_detail_route)

$(PNR_DIR)/$(1)/%.png: $(PNR_DIR)/$(1)/%.odb $(call content,flow/picture.tcl)
	DESIGN=$(1) STAGE=$$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl \
		> $(PNR_DIR)/$(1)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/picture.log; exit 1; }

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(PNR_DIR)/$(1)/6_detail_place.odb $(call content,scripts/check_floorplan.tcl)
	DESIGN=$(1) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
endef

$(eval $(call layout_rules,gsd_partition,partition,))
$(eval $(call layout_rules,gsd_top,top,$(PNR_DIR)/gsd_partition/gsd_partition.lef))

# abstract and timing views of the routed partition, one session a corner
$(PNR_DIR)/gsd_partition/gsd_partition_fast.lib: $(PNR_DIR)/gsd_partition/9_detail_route.odb $(call content,flow/abstract.tcl)
	$(call layout_run,gsd_partition,abstract,abstract_fast,CORNER=fast)

$(PNR_DIR)/gsd_partition/gsd_partition.lef: $(PNR_DIR)/gsd_partition/9_detail_route.odb \
		$(PNR_DIR)/gsd_partition/gsd_partition_fast.lib $(call content,flow/abstract.tcl)
	$(call layout_run,gsd_partition,abstract,abstract_slow,CORNER=slow)

.PHONY: place-partition route-partition place-top route-top global-place-partition test-check-floorplan
place-partition: $(PNR_DIR)/gsd_partition/6_detail_place.png check-floorplan-gsd_partition
route-partition: $(PNR_DIR)/gsd_partition/9_detail_route.png $(PNR_DIR)/gsd_partition/gsd_partition.lef
place-top: $(PNR_DIR)/gsd_top/6_detail_place.png check-floorplan-gsd_top
route-top: $(PNR_DIR)/gsd_top/9_detail_route.png
global-place-partition: $(PNR_DIR)/gsd_partition/4_global_place.odb

test-check-floorplan: $(PNR_DIR)/gsd_partition/6_detail_place.odb
	tests/cases/check_floorplan_moved_pin.sh
