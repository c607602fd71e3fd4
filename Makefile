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

# approved cells in every netlist
check-cells: $(KIT_DIR)/allowed_cells.txt
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(wildcard $(SYN_DIR)/*/gsd_*.v $(PNR_DIR)/*/*.v)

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
	signoff run signoff/gsd_partition.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gsd_partition.function
function-top:
	signoff run signoff/gsd_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gsd_top.function

# sign-off, constraints before routing
.PHONY: early early-partition early-top
early: early-partition early-top
early-partition: $(PNR_DIR)/gsd_partition/6_detail_place.def
	signoff run signoff/gsd_partition.toml --early $< --out $(SIGNOFF_OUT)/gsd_partition.early
early-top: $(SYN_DIR)/gsd_top/gsd_top.v
	signoff run signoff/gsd_top.toml --early $< --out $(SIGNOFF_OUT)/gsd_top.early

# continuous integration
.PHONY: ci
ci: function kit synth test-check-cells check-cells place-partition test-check-floorplan equiv-partition-placed early
	@echo "ci: all steps passed"

.PHONY: help
help:
	@echo "make ci          checks of every landing (function, synthesis, partition placement, equivalence, early sign-off)"
	@echo "make synth       synthesis of both levels"
	@echo "make place-partition, place-top, route-partition"
	@echo "make function    bench and mutants of both levels"
	@echo "make early       constraint checks before routing"
