SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
STAMPS := $(BUILD)/stamps

# content stamps
# A stage depends on the stamps of its source files, and a stamp is rewritten
# only when the file's content changes, so a fresh checkout or a touched file
# with the same content does not redo a stage.
content = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/layout.mk
-include tools/equiv.mk
-include tools/sim.mk
-include tools/checks.mk

# kit views from the approved cell list
$(KIT_DIR)/allowed_cells.txt: $(call content,flow/kit/make_kit.tcl flow/kit/removed_cells.txt)
	tclsh flow/kit/make_kit.tcl $(KIT_DIR)

.PHONY: kit check-cells test-check-cells
kit: $(KIT_DIR)/allowed_cells.txt

# approved cells in every netlist: after synthesis, after the clock tree and
# hold repair, and final
SYNTH_NETLISTS = $(SYN_DIR)/gsd_partition/gsd_partition.v $(SYN_DIR)/gsd_top/gsd_top.v
LAYOUT_NETLISTS = $(PNR_DIR)/gsd_partition/7_clock_tree.v $(PNR_DIR)/gsd_top/7_clock_tree.v \
	build/gsd_partition/final/final.v build/gsd_top/final/final.v

.PHONY: check-cells-synth
check-cells-synth: $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS)
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS)

check-cells: $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS) $(LAYOUT_NETLISTS)
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS) $(LAYOUT_NETLISTS)

# the cell check must reject a netlist with a barred buffer
test-check-cells: $(KIT_DIR)/allowed_cells.txt
	@mkdir -p $(BUILD)/tests
	@if tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt tests/cases/bad_cells.v > $(BUILD)/tests/bad_cells.log; then \
		echo "cell check passed a barred cell"; exit 1; fi
	grep -q 'sg13g2_buf_1' $(BUILD)/tests/bad_cells.log

# sign-off, function group
SIGNOFF_OUT := $(BUILD)/signoff-runs
SIGNOFF_CORES ?= 8

.PHONY: function function-partition function-top
function: function-partition function-top
function-partition:
	signoff run signoff/gsd_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gsd_partition.function
function-top:
	signoff run signoff/gsd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gsd_top.function

# sign-off, constraints before routing
.PHONY: early early-partition early-top
early: early-partition early-top
early-partition: $(PNR_DIR)/gsd_partition/6_detail_place.def
	signoff run signoff/gsd_partition.toml --early $< --out $(SIGNOFF_OUT)/gsd_partition.early
early-top: $(SYN_DIR)/gsd_top/gsd_top.v
	signoff run signoff/gsd_top.toml --early $< --out $(SIGNOFF_OUT)/gsd_top.early

# sign-off, whole runs
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
# The top's run reads the partition's report, so the partition runs first.
.PHONY: signoff signoff-partition signoff-top own-checks
signoff-partition: gds-partition views-partition
	signoff run signoff/gsd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gsd_partition.full

signoff-top: gds-top signoff-partition
	signoff run signoff/gsd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gsd_top.full

# the project's own checks of what sign-off does not measure, each seen to fail on a bad input
own-checks: gds-partition gds-top
	$(MAKE) check-cells test-check-cells
	$(MAKE) flat-timing hold-buffers layout-targets test-own-checks
	$(MAKE) scan-shift xcheck
	$(MAKE) check-floorplan-gsd_partition check-floorplan-gsd_top test-check-floorplan
	$(MAKE) check-floorplan-routed-gsd_partition check-floorplan-routed-gsd_top test-check-floorplan-routed
	$(MAKE) equiv test-equiv-altered
	$(MAKE) scan-enable-timing test-scan-enable-timing

signoff: signoff-top
	$(MAKE) own-checks

# scan enable in shift
# Each level is read with sign-off's netlist and parasitics; the top is read
# flat, with the partition netlist under each copy.
SCAN_TIMING_DIR := $(CHECK_DIR)/scan_enable
scan_enable_run = mkdir -p $(SCAN_TIMING_DIR) && \
	SCAN_DESIGN=$(1) SIGNOFF_CORNER=$(FLAT_CORNER_$(2)) SCAN_LIBS="$(FLAT_LIBS_$(2))" \
	SCAN_NETLISTS="$(call flat_netlist,gsd_partition) $(if $(filter gsd_top,$(1)),$(call flat_netlist,gsd_top))" \
	SCAN_SPEF=$(call flat_spef,$(1),$(2)) SCAN_PARTITION_SPEF=$(call flat_spef,gsd_partition,$(2)) \
	SCAN_SDC=$(or $(3),constraints/$(1).sdc) SCAN_REPORT=$(SCAN_TIMING_DIR)/$(1)_$(2)$(4).rpt \
	$(STA) -no_init -exit scripts/scan_enable_timing.tcl

SCAN_TIMING_RUNS := gsd_partition-slow gsd_partition-fast gsd_top-slow gsd_top-fast
.PHONY: scan-enable-timing test-scan-enable-timing $(addprefix scan-enable-timing-,$(SCAN_TIMING_RUNS))
scan-enable-timing: $(addprefix scan-enable-timing-,$(SCAN_TIMING_RUNS))

$(addprefix scan-enable-timing-,$(SCAN_TIMING_RUNS)): scan-enable-timing-%: $(FLAT_INPUTS) \
		$(call flat_spef,gsd_partition,slow) $(call flat_spef,gsd_top,slow) \
		$(call flat_spef,gsd_partition,fast) $(call flat_spef,gsd_top,fast)
	@$(call scan_enable_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) > $(SCAN_TIMING_DIR)/$*.log 2>&1; status=$$?; \
		grep -h '^scan_enable_timing' $(SCAN_TIMING_DIR)/$*.log || tail -20 $(SCAN_TIMING_DIR)/$*.log; exit $$status

# the check must reject a scan enable that arrives too late and one held constant
test-scan-enable-timing: $(FLAT_INPUTS) $(call flat_spef,gsd_partition,slow) $(call flat_spef,gsd_partition,fast)
	@mkdir -p $(CASE_DIR) $(SCAN_TIMING_DIR)
	@sed -e 's/set budget \[expr {0.6 \* $$period}\]/set budget [expr {0.999 * $$period}]/' constraints/gsd_partition.sdc > $(CASE_DIR)/late_scan_enable.sdc
	@sed -e 's/set_case_analysis 1 \[get_ports test_mode\]/&; set_case_analysis 1 [get_ports scan_en]/' constraints/gsd_partition.sdc > $(CASE_DIR)/held_scan_enable.sdc
	@$(call expect_failure,$(call scan_enable_run,gsd_partition,slow,$(CASE_DIR)/late_scan_enable.sdc,_case),scan_enable_late,setup -[0-9.]* ns.*FAIL)
	@$(call expect_failure,$(call scan_enable_run,gsd_partition,fast,$(CASE_DIR)/held_scan_enable.sdc,_case),scan_enable_held,no timed max path starts at scan_en)

# hand-off views
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: gds-partition gds-top views-partition views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/setup
	cp build/gsd_top/final/final.gds $(HANDOFF)/gds/gsd_top.gds
	cp build/gsd_partition/final/final.gds $(HANDOFF)/gds/gsd_partition.gds
	cp build/gsd_top/views/gsd_top.lef build/gsd_partition/views/gsd_partition.lef $(HANDOFF)/lef/
	cp build/gsd_top/views/*.lib build/gsd_partition/views/*.lib $(HANDOFF)/lib/
	cp build/gsd_top/final/final.v $(HANDOFF)/netlist/gsd_top.v
	cp build/gsd_partition/final/final.v $(HANDOFF)/netlist/gsd_partition.v
	cp build/gsd_top/final/final.spef $(HANDOFF)/spef/gsd_top.spef
	cp build/gsd_partition/final/final.spef $(HANDOFF)/spef/gsd_partition.spef
	cp constraints/gsd_top.sdc constraints/gsd_partition.sdc $(HANDOFF)/sdc/
	cp flow/kit/make_kit.tcl flow/kit/removed_cells.txt $(HANDOFF)/setup/
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(HANDOFF)/netlist/*.v
	ls -R $(HANDOFF)

# README picture, committed and made here
.PHONY: picture
picture: $(PNR_DIR)/gsd_partition/10_final.png
	convert $< -resize 900x -strip -colors 64 doc/partition_layout.png

# continuous integration
# The two function runs share the machine's cores.
CI_STEPS = function-both kit synth test-check-cells check-cells-synth place-partition-strict test-check-floorplan \
	equiv-partition-placed-ci early

.PHONY: ci function-both place-partition-strict equiv-partition-placed-ci
function-both:
	$(MAKE) -j2 function SIGNOFF_CORES=7

# Each stage stops on a constraint that matches nothing, an unconstrained
# end point, an illegal macro or an unconnected supply pin.
place-partition-strict:
	$(MAKE) place-partition LAYOUT_STRICT=1

# the last netlist of the CI flow against the RTL
equiv-partition-placed-ci:
	$(MAKE) equiv-partition-placed PLACED_STAGE=6_detail_place

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

.PHONY: help
help:
	@echo "make ci          checks of every landing (function with coverage and mutants, synthesis, partition placement, equivalence, early sign-off)"
	@echo "make synth       synthesis of both levels"
	@echo "make place-partition, place-top, route-partition"
	@echo "make function    bench and mutants of both levels"
	@echo "make early       constraint checks before routing"
	@echo "make signoff     every level to GDS, whole sign-off of both levels and the project's own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF, SDC and the set-up script in build/handoff"
