SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
STAMPS := $(BUILD)/stamps
# The checks' rules name files of the sign-off runs, so this comes before
# the includes.
SIGNOFF_OUT := $(BUILD)/signoff-runs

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

# speed grade
# Both grades sign off the one layout set. GRADE picks the configurations and
# the clk period (PERIOD, in ns) of the checks that read functional timing,
# whose results go to folders and files named after the grade.
GRADES := 100mhz 125mhz
GRADE ?= 100mhz
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not 100mhz or 125mhz)
endif
GRADE_SUFFIX_100mhz :=
GRADE_SUFFIX_125mhz := _125mhz
GRADE_PERIOD_100mhz := 10
GRADE_PERIOD_125mhz := 8
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))
PERIOD := $(GRADE_PERIOD_$(GRADE))

# A level's final files and views, a stage's database without its
# extension, and a level's whole sign-off run at the grade.
level_final = $(BUILD)/$(1)/final
level_views = $(BUILD)/$(1)/views
stage_db = $(PNR_DIR)/$(1)/$(2)
grade_signoff = $(SIGNOFF_OUT)/$(1)$(GRADE_SUFFIX).full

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
	$(call level_final,gsd_partition)/final.v $(call level_final,gsd_top)/final.v

.PHONY: check-cells-synth
check-cells-synth: $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS)
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS)

check-cells: $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS) $(LAYOUT_NETLISTS)
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(SYNTH_NETLISTS) $(LAYOUT_NETLISTS)

# the cell check must reject a netlist with a barred buffer, also under a
# spare's name, and a spare's name on another master
test-check-cells: $(KIT_DIR)/allowed_cells.txt
	@mkdir -p $(BUILD)/tests
	@if tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt tests/cases/bad_cells.v > $(BUILD)/tests/bad_cells.log; then \
		echo "cell check passed a barred cell"; exit 1; fi
	grep -q 'sg13g2_buf_1' $(BUILD)/tests/bad_cells.log
	@if tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt tests/cases/bad_spare_cells.v > $(BUILD)/tests/bad_spare_cells.log; then \
		echo "cell check passed a barred cell and a misnamed spare"; exit 1; fi
	grep -q 'spare_c00_buf_1_0 sg13g2_buf_1$$' $(BUILD)/tests/bad_spare_cells.log
	grep -q "spare_c00_inv_2_0 sg13g2_buf_8: a spare's name on another master" $(BUILD)/tests/bad_spare_cells.log

# sign-off, function group
SIGNOFF_CORES ?= 8

.PHONY: function function-partition function-top
function: function-partition function-top
function-partition:
	signoff run signoff/gsd_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gsd_partition.function
function-top:
	signoff run signoff/gsd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gsd_top.function

# sign-off, constraints before routing
.PHONY: early early-partition early-top early-partition-125mhz early-top-125mhz
early: early-partition early-top early-partition-125mhz early-top-125mhz
early-partition: $(PNR_DIR)/gsd_partition/6_detail_place.def
	signoff run signoff/gsd_partition.toml --early $< --out $(SIGNOFF_OUT)/gsd_partition.early
early-top: $(SYN_DIR)/gsd_top/gsd_top.v
	signoff run signoff/gsd_top.toml --early $< --out $(SIGNOFF_OUT)/gsd_top.early
early-partition-125mhz: $(PNR_DIR)/gsd_partition/6_detail_place.def
	signoff run signoff/gsd_partition_125mhz.toml --early $< --out $(SIGNOFF_OUT)/gsd_partition_125mhz.early
early-top-125mhz: $(SYN_DIR)/gsd_top/gsd_top.v
	signoff run signoff/gsd_top_125mhz.toml --early $< --out $(SIGNOFF_OUT)/gsd_top_125mhz.early

# the routed top with a tie cell moved from its loads and a net across the columns
.PHONY: test-check-floorplan-crossings
test-check-floorplan-crossings: $(PNR_DIR)/gsd_top/10_final.odb
	tests/cases/check_floorplan_routed_crossings.sh

# sign-off, whole runs
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then committed.
# The top's run reads the partition's report of its grade, so the partition
# runs first.
.PHONY: signoff signoff-partition signoff-top signoff-partition-125mhz signoff-top-125mhz
signoff-partition: gds-partition views-partition
	signoff run signoff/gsd_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gsd_partition.full

signoff-top: gds-top signoff-partition
	signoff run signoff/gsd_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gsd_top.full

signoff-partition-125mhz: gds-partition views-partition
	signoff run signoff/gsd_partition_125mhz.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gsd_partition_125mhz.full

signoff-top-125mhz: gds-top signoff-partition-125mhz
	signoff run signoff/gsd_top_125mhz.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gsd_top_125mhz.full

# The project's own checks of what sign-off does not measure, each seen to
# fail on a bad input. The checks that read functional timing run at both
# grades, the others once at the default grade.
.PHONY: own-checks own-checks-once own-checks-timing
own-checks: gds-partition gds-top
	$(MAKE) own-checks-once GRADE=100mhz
	$(MAKE) own-checks-timing GRADE=100mhz
	$(MAKE) own-checks-timing GRADE=125mhz

own-checks-once:
	$(MAKE) check-cells test-check-cells
	$(MAKE) hold-buffers layout-targets test-own-checks
	$(MAKE) scan-shift xcheck
	$(MAKE) check-floorplan-gsd_partition check-floorplan-gsd_top test-check-floorplan test-check-floorplan-chains test-memory-clock-lead
	$(MAKE) check-floorplan-routed-gsd_partition check-floorplan-routed-gsd_top test-check-floorplan-routed test-check-floorplan-crossings
	$(MAKE) noise-estimate test-noise-estimate
	$(MAKE) reset-crosstalk test-reset-crosstalk
	$(MAKE) equiv test-equiv-altered
	$(MAKE) scan-enable-timing test-scan-enable-timing
	$(MAKE) buffer-trees test-buffer-trees
	$(MAKE) memory-test-all test-memory-test
	$(MAKE) extra-bench test-extra-bench bad-count-reset test-bad-count-reset
	$(MAKE) check-atpg test-check-atpg atpg-sim test-pattern-sim
	$(MAKE) atpg-fault-sample test-atpg-fault-sample
	$(MAKE) reset-test test-reset-test
	$(MAKE) sync-mtbf test-sync-mtbf

own-checks-timing:
	$(MAKE) flat-timing test-flat-timing
	$(MAKE) timing-correlation test-timing-correlation path-slews test-path-slews
	$(MAKE) check-handoff-sdc test-check-handoff-sdc

# The layouts are built first, and then the two grades of each level share
# the machine's cores.
signoff:
	$(MAKE) gds-partition views-partition gds-top
	$(MAKE) -j2 signoff-top signoff-top-125mhz SIGNOFF_CORES=7
	$(MAKE) own-checks

# synchronizer MTBF: the register cell's metastability with ngspice and the
# first-to-second stage setup slack of both grades' top level sign-off runs
SYNC_MTBF_DIR := $(CHECK_DIR)/sync_mtbf
SYNC_MTBF_RUNS ?= $(SIGNOFF_OUT)
SYNC_MTBF_YEARS ?= 1e6
sync_mtbf_run = python3 scripts/sync_mtbf.py --min-years $(SYNC_MTBF_YEARS) \
	$(foreach grade,$(GRADES),--grade $(grade)=$(SYNC_MTBF_RUNS)/gsd_top$(GRADE_SUFFIX_$(grade)).full) $(1)
sync_mtbf_short = --run-dir $(CASE_DIR)/sync_mtbf_short --fits $(SYNC_MTBF_DIR)/sync_mtbf.json \
	--table tests/cases/sync_mtbf_short_resolution.tsv

.PHONY: sync-mtbf test-sync-mtbf
sync-mtbf:
	@mkdir -p $(SYNC_MTBF_DIR)
	@$(call sync_mtbf_run,--run-dir $(SYNC_MTBF_DIR)/decks --out $(SYNC_MTBF_DIR)/sync_mtbf.json) \
		> $(SYNC_MTBF_DIR)/sync_mtbf.log 2>&1; status=$$?; cat $(SYNC_MTBF_DIR)/sync_mtbf.log; exit $$status

# the request synchronizer with 0.2 ns to resolve, and the fit fed a bad curve
test-sync-mtbf: sync-mtbf
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,$(call sync_mtbf_run,$(sync_mtbf_short)),sync_mtbf_short_resolution,request: .*t_r 0.200 ns .*FAIL)
	@$(call expect_failure,python3 scripts/sync_mtbf.py --self-test,sync_mtbf_self_test,does not fall as the data moves away)

# scan enable in shift
# Each level is read with sign-off's netlist and parasitics; the top is read
# flat, with the partition netlist under each copy.
SCAN_TIMING_DIR := $(CHECK_DIR)/scan_enable
scan_enable_run = mkdir -p $(SCAN_TIMING_DIR) && \
	SCAN_DESIGN=$(1) PERIOD=$(PERIOD) SIGNOFF_CORNER=$(FLAT_CORNER_$(2)) SCAN_LIBS="$(FLAT_LIBS_$(2))" \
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

# the check must reject a scan enable that arrives too late, one held
# constant, and a scan flop whose SCE pin shares a spare flop's tie net
test-scan-enable-timing: $(FLAT_INPUTS) $(call flat_spef,gsd_partition,slow) $(call flat_spef,gsd_partition,fast)
	@mkdir -p $(CASE_DIR) $(SCAN_TIMING_DIR)
	@sed -e 's/set budget \[expr {0.6 \* $$period}\]/set budget [expr {0.999 * $$period}]/' constraints/gsd_partition.sdc > $(CASE_DIR)/late_scan_enable.sdc
	@sed -e 's/set_case_analysis 1 \[get_ports test_mode\]/&; set_case_analysis 1 [get_ports scan_en]/' constraints/gsd_partition.sdc > $(CASE_DIR)/held_scan_enable.sdc
	@for copy in late_scan_enable held_scan_enable; do \
		! cmp -s constraints/gsd_partition.sdc $(CASE_DIR)/$$copy.sdc || { echo "scan_enable_$$copy: the SDC has no line to change"; exit 1; }; done
	@$(call expect_failure,$(call scan_enable_run,gsd_partition,slow,$(CASE_DIR)/late_scan_enable.sdc,_case),scan_enable_late,setup -[0-9.]* ns.*FAIL)
	@$(call expect_failure,$(call scan_enable_run,gsd_partition,fast,$(CASE_DIR)/held_scan_enable.sdc,_case),scan_enable_held,no timed max path starts at scan_en)
	@python3 tests/cases/spare_tie_sce.py $(call flat_netlist,gsd_partition) $(CASE_DIR)/spare_tie_sce.v
	@$(call expect_failure,SCAN_DESIGN=gsd_partition PERIOD=$(PERIOD) SIGNOFF_CORNER=$(FLAT_CORNER_slow) SCAN_LIBS="$(FLAT_LIBS_slow)" \
		SCAN_NETLISTS=$(CASE_DIR)/spare_tie_sce.v SCAN_SPEF=$(call flat_spef,gsd_partition,slow) \
		SCAN_PARTITION_SPEF=$(call flat_spef,gsd_partition,slow) SCAN_SDC=constraints/gsd_partition.sdc \
		SCAN_REPORT=$(SCAN_TIMING_DIR)/spare_tie_sce.rpt $(STA) -no_init -exit scripts/scan_enable_timing.tcl,scan_enable_spare_tie,SCE pins timed from scan_en.*FAIL$$)

# stuck-at patterns
# The test generator is installed from crates.io into the build folder. It
# generates the capture patterns of each level's final netlist within a time
# budget, and atpg_grade.py then fault-simulates them with the reset and
# chain test patterns, proves the faults left over and writes the report,
# the patterns and the scan DEF. The top is taken flat with its partitions.
ATPG_DIR := $(BUILD)/atpg
ATPG_TOOL_DIR := $(BUILD)/atpg/tool
ATPG_TOOL := $(ATPG_TOOL_DIR)/bin/quaigh
ATPG_TOOL_VERSION := 0.0.5
ATPG_BUDGET ?= 2400
ATPG_PROOF_BUDGET ?= 1800
ATPG_MIN_COVERAGE := 95
ATPG_SCRIPTS := $(call content,scripts/atpg_model.py scripts/atpg_grade.py)
atpg_netlists_gsd_partition = $(call level_final,gsd_partition)/final.v
atpg_netlists_gsd_top = $(call level_final,gsd_top)/final.v $(call level_final,gsd_partition)/final.v

# cargo needs a Rust toolchain of its own user; with rustup and an empty
# HOME there is none, and the install stops here with that reason.
$(ATPG_TOOL):
	@cargo --version > /dev/null 2>&1 || { echo "atpg-install: cargo has no Rust toolchain (see the README)"; exit 1; }
	cargo install --quiet --locked --root $(ATPG_TOOL_DIR) quaigh@$(ATPG_TOOL_VERSION)

define atpg_rules
$(ATPG_DIR)/$(1)/coverage.json: $(ATPG_TOOL) $(atpg_netlists_$(1)) $(ATPG_SCRIPTS)
	rm -rf $(ATPG_DIR)/$(1) && mkdir -p $(ATPG_DIR)/$(1)
	python3 scripts/atpg_model.py $(1) $(ATPG_DIR)/$(1)/$(1).bench $(atpg_netlists_$(1))
	timeout $(ATPG_BUDGET) $(ATPG_TOOL) atpg --seed 1 $(ATPG_DIR)/$(1)/$(1).bench \
		-o $(ATPG_DIR)/$(1)/$(1).capture.pat > $(ATPG_DIR)/$(1)/generator.log 2>&1 || \
		{ echo "atpg: the test generator failed or ran out of its $(ATPG_BUDGET) s"; exit 1; }
	$(ATPG_TOOL) simulate $(ATPG_DIR)/$(1)/$(1).bench -i $(ATPG_DIR)/$(1)/$(1).capture.pat \
		-o $(ATPG_DIR)/$(1)/$(1).capture.expected > $(ATPG_DIR)/$(1)/simulate.log 2>&1
	python3 scripts/atpg_grade.py $(1) $(addprefix --netlist ,$(atpg_netlists_$(1))) \
		--patterns $(ATPG_DIR)/$(1)/$(1).capture.pat --expected $(ATPG_DIR)/$(1)/$(1).capture.expected \
		--quaigh $(ATPG_TOOL) \
		--budget $(ATPG_PROOF_BUDGET) --out $(ATPG_DIR)/$(1) > $(ATPG_DIR)/$(1)/grade.log 2>&1 || \
		{ tail -20 $(ATPG_DIR)/$(1)/grade.log; exit 1; }
	grep -A30 '^class' $(ATPG_DIR)/$(1)/coverage.txt
endef
$(eval $(call atpg_rules,gsd_partition))
$(eval $(call atpg_rules,gsd_top))

.PHONY: atpg-install atpg check-atpg test-check-atpg atpg-sim
atpg-install: $(ATPG_TOOL)
atpg: $(ATPG_DIR)/gsd_partition/coverage.json $(ATPG_DIR)/gsd_top/coverage.json
check-atpg: atpg
	python3 scripts/check_atpg.py --min $(ATPG_MIN_COVERAGE) $(ATPG_DIR)/gsd_partition/coverage.json $(ATPG_DIR)/gsd_top/coverage.json

# every pattern of both levels on the final netlists, compared bit by bit
atpg-sim: atpg
	$(MAKE) pattern-sim-partition PARTITION_PATTERNS=$(ATPG_DIR)/gsd_partition/patterns.txt
	$(MAKE) pattern-sim-top TOP_PATTERNS=$(ATPG_DIR)/gsd_top/patterns.txt PATTERN_JOBS=8

# the coverage check must reject a report under the target, one without its
# classes, and one that counts a cell other than a spare in the spare class
test-check-atpg:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/check_atpg.py --min $(ATPG_MIN_COVERAGE) tests/cases/atpg_low_coverage.json > $(BUILD)/tests/atpg_low.log 2>&1; then \
		echo "coverage check passed a low coverage"; exit 1; fi
	grep -q 'top logic: test coverage 94.90% is under 95%' $(BUILD)/tests/atpg_low.log
	@if python3 scripts/check_atpg.py --min $(ATPG_MIN_COVERAGE) tests/cases/atpg_no_classes.json > $(BUILD)/tests/atpg_classes.log 2>&1; then \
		echo "coverage check passed a report without classes"; exit 1; fi
	grep -q 'gsd_partition: no count of class AU' $(BUILD)/tests/atpg_classes.log
	@if python3 scripts/check_atpg.py --min $(ATPG_MIN_COVERAGE) tests/cases/atpg_spare_design_cell.json > $(BUILD)/tests/atpg_spare.log 2>&1; then \
		echo "coverage check passed a design cell in the spare class"; exit 1; fi
	grep -q 'gsd_partition: _04545_ in class SP is no spare cell' $(BUILD)/tests/atpg_spare.log

# Sampled stuck-at faults are injected into copies of the final netlists. A
# detected fault must make its first detecting pattern fail (the chain test
# for class DI), and an untestable one should pass every pattern. At the top
# the untestable faults share runs where their forward cones do not meet, and
# run against a draw of the capture patterns, because all 1545 take about 11
# minutes a run in four slices (FAULT_SAMPLE_TOP_PATTERNS=0 runs them all).
FAULT_SAMPLE_DIR := $(ATPG_DIR)/fault_sample
FAULT_SAMPLE_SEED ?= 1
FAULT_SAMPLE_TOP_PATTERNS ?= 200
fault_sample = $(call level_settings,$(2)) python3 $(1) $(2) $(ATPG_DIR)/$(2) $(3) --seed $(FAULT_SAMPLE_SEED) $(4)

.PHONY: atpg-fault-sample test-atpg-fault-sample
atpg-fault-sample: $(KIT_DIR)/allowed_cells.txt
	rm -rf $(FAULT_SAMPLE_DIR)
	@status=0; \
	$(call fault_sample,scripts/fault_sample.py,gsd_partition,$(FAULT_SAMPLE_DIR)/gsd_partition) || status=1; \
	$(call fault_sample,scripts/fault_sample.py,gsd_top,$(FAULT_SAMPLE_DIR)/gsd_top,--group --untestable-patterns $(FAULT_SAMPLE_TOP_PATTERNS)) || status=1; \
	grep -hv '^#' $(FAULT_SAMPLE_DIR)/gsd_partition/summary.txt $(FAULT_SAMPLE_DIR)/gsd_top/summary.txt || status=1; \
	exit $$status

# With every injection undone, the detected faults of the sample must fail
# the check, and with a detected fault injected beside the spare faults, the
# spare run must.
test-atpg-fault-sample: $(KIT_DIR)/allowed_cells.txt
	@mkdir -p $(SIM_CASE_DIR)
	@rm -rf $(SIM_CASE_DIR)/fault_sample_undone $(SIM_CASE_DIR)/fault_sample_spare_leak
	@$(call expect_failure,$(call fault_sample,tests/cases/fault_sample_undone.py,gsd_partition,$(SIM_CASE_DIR)/fault_sample_undone,--detected 6 --chain 2 --untestable 0),fault_sample_undone,^fault sample: FAIL. gsd_partition: 8 detected faults without a mismatch. 0 good-netlist runs with one. 0 spare runs with one. 0 crashes$$)
	@$(call expect_failure,$(call fault_sample,tests/cases/fault_sample_spare_leak.py,gsd_partition,$(SIM_CASE_DIR)/fault_sample_spare_leak,--detected 0 --chain 0 --untestable 0 --spare 4),fault_sample_spare_leak,^fault sample: FAIL. gsd_partition: 0 detected faults without a mismatch. 0 good-netlist runs with one. 1 spare runs with one. 0 crashes$$)

# hand-off views
# The SDC files of both grades come from handoff-sdc into $(HANDOFF)/sdc, so
# that folder is left alone here and the listing fails on any file in it
# that is not a view. The LEF and Liberty views hold no clock period and
# serve both grades.
HANDOFF := $(BUILD)/handoff
HANDOFF_SOURCE ?= build
HANDOFF_FOLDERS = gds lef lib netlist spef setup test
handoff_level = $(HANDOFF_SOURCE)/$(1)
HANDOFF_ATPG = $(HANDOFF_SOURCE)/atpg

# The hand-off parasitics are extracted from the final DEF in OpenROAD with
# the kit's rules, as sign-off extracts them, and then written once for each
# corner. The router's own extraction gives these nets about a quarter of the
# resistance.
HANDOFF_SPEF_WORK := $(BUILD)/handoff_spef
HANDOFF_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_spef_files = $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF_SPEF_WORK)/$(1)_$(corner).spef)

define handoff_spef_rules
$(call handoff_spef_files,$(1)) &: $(call handoff_level,$(1))/final/final.def $(call content,scripts/extract_spef.tcl scripts/spef_corners.py)
	@mkdir -p $(HANDOFF_SPEF_WORK)
	DESIGN=$(1) LAYOUT=$(call handoff_level,$(1))/final/final.def SPEF=$(HANDOFF_SPEF_WORK)/$(1).spef \
		$(OPENROAD) -exit -no_init scripts/extract_spef.tcl > $(HANDOFF_SPEF_WORK)/$(1).log 2>&1 || \
		{ tail -20 $(HANDOFF_SPEF_WORK)/$(1).log; exit 1; }
	python3 scripts/spef_corners.py $(HANDOFF_SPEF_WORK)/$(1).spef $(HANDOFF_SPEF_WORK)/$(1)
endef
$(eval $(call handoff_spef_rules,gsd_partition))
$(eval $(call handoff_spef_rules,gsd_top))

.PHONY: handoff test-check-lef-antenna test-handoff-manifest
handoff: gds-partition gds-top views-partition views-top handoff-sdc-all atpg \
		$(call handoff_spef_files,gsd_partition) $(call handoff_spef_files,gsd_top)
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_FOLDERS) MANIFEST.rst)
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_FOLDERS))
	cp $(call handoff_level,gsd_top)/final/final.gds $(HANDOFF)/gds/gsd_top.gds
	cp $(call handoff_level,gsd_partition)/final/final.gds $(HANDOFF)/gds/gsd_partition.gds
	cp $(call handoff_level,gsd_top)/views/gsd_top.lef $(call handoff_level,gsd_partition)/views/gsd_partition.lef $(HANDOFF)/lef/
	cp $(foreach level,gsd_top gsd_partition,$(foreach corner,slow typ fast,$(call handoff_level,$(level))/views/$(level)_$(corner).lib)) $(HANDOFF)/lib/
	cp $(call handoff_level,gsd_top)/final/final.v $(HANDOFF)/netlist/gsd_top.v
	cp $(call handoff_level,gsd_partition)/final/final.v $(HANDOFF)/netlist/gsd_partition.v
	cp $(call handoff_spef_files,gsd_top) $(call handoff_spef_files,gsd_partition) $(HANDOFF)/spef/
	cp flow/kit/make_kit.tcl flow/kit/removed_cells.txt $(HANDOFF)/setup/
	for level in gsd_partition gsd_top; do \
		atpg=$(HANDOFF_ATPG)/$$level; \
		cp $$atpg/$$level.scan.def $$atpg/$$level.bench $$atpg/$$level.capture.pat $$atpg/$$level.capture.expected $(HANDOFF)/test/ && \
		cp $$atpg/test_setup.txt $(HANDOFF)/test/$${level}_test_setup.txt && \
		cp $$atpg/patterns.txt $(HANDOFF)/test/$$level.patterns.txt && \
		cp $$atpg/coverage.txt $(HANDOFF)/test/$$level.coverage.txt || exit 1; \
	done
	python3 scripts/check_lef_antenna.py $(HANDOFF)/lef/gsd_partition.lef $(HANDOFF)/lef/gsd_top.lef
# each level alone, so that the top's four partition copies count as macros
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(HANDOFF)/netlist/gsd_partition.v
	tclsh scripts/check_cells.tcl $(KIT_DIR)/allowed_cells.txt $(HANDOFF)/netlist/gsd_top.v
	python3 scripts/handoff_manifest.py $(HANDOFF)

# the antenna check must reject an input without gate area and an output without diffusion area
test-check-lef-antenna:
	@mkdir -p $(BUILD)/tests
	@if python3 scripts/check_lef_antenna.py tests/cases/antenna_missing.lef > $(BUILD)/tests/antenna_missing.log; then \
		echo "antenna check passed pins without areas"; exit 1; fi
	grep -q 'input pin in_valid has no ANTENNAGATEAREA' $(BUILD)/tests/antenna_missing.log
	grep -q 'output pin out_data\[1\] has no ANTENNADIFFAREA' $(BUILD)/tests/antenna_missing.log
	grep 'FAIL .*2 missing areas on 4 signal pins' $(BUILD)/tests/antenna_missing.log

test-handoff-manifest:
	tests/cases/handoff_stray_sdc.sh

# hand-off constraints
# Each level, grade and mode gets one SDC file that reads without the
# project's helper, mode or period variable. The generator reads the project
# SDC at the grade's period and measures the clock latency of the final
# layout in one session at each corner, as sign-off does. handoff-sdc and
# the read check take the files of GRADE; the hand-off takes both grades'.
# HANDOFF_SDC_SOURCE names another folder that holds the layouts, views, kit
# and sign-off runs in the layout of build/. HANDOFF_SDC_PARASITICS=signoff
# makes the read check take sign-off's netlist and parasitics instead of the
# hand-off ones.
HANDOFF_SDC_SOURCE ?= build
HANDOFF_SDC_WORK ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_PARASITICS ?= final
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl
HANDOFF_SDC_LEVELS := gsd_partition gsd_top
HANDOFF_SDC_MODES := func shift
handoff_sdc_file = $(HANDOFF)/sdc/$(1)_$(3)_$(2).sdc
handoff_sdc_files = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(call handoff_sdc_file,$(level),$(mode),$(1))))
HANDOFF_SDC_FILES = $(call handoff_sdc_files,$(GRADE))
HANDOFF_SDC_ALL = $(foreach grade,$(GRADES),$(call handoff_sdc_files,$(grade)))
HANDOFF_SDC_GRADE_WORK = $(HANDOFF_SDC_WORK)/$(GRADE)
HANDOFF_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
STA ?= sta

handoff_lefs = $(HANDOFF_SDC_SOURCE)/kit/sg13g2_tech.lef $(HANDOFF_SDC_SOURCE)/kit/sg13g2_stdcell.lef \
	$(HANDOFF_SRAM)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
	$(if $(filter gsd_top,$(1)),$(HANDOFF_SDC_SOURCE)/gsd_partition/views/gsd_partition.lef)
handoff_libs = $(HANDOFF_SDC_SOURCE)/kit/sg13g2_stdcell_$(HANDOFF_CORNER_$(2)).lib \
	$(HANDOFF_SRAM)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$(HANDOFF_SRAM_CORNER_$(2)).lib \
	$(if $(filter gsd_top,$(1)),$(HANDOFF_SDC_SOURCE)/gsd_partition/views/gsd_partition_$(2).lib)
handoff_final = $(HANDOFF_SDC_SOURCE)/$(1)/final/final.$(2)
# the final layout stage writes final.def, .spef and .v beside its database
handoff_built = $(if $(filter build,$(HANDOFF_SDC_SOURCE)),$(KIT_DIR)/allowed_cells.txt $(call stage_db,$(1),10_final).odb)
handoff_signoff = $(HANDOFF_SDC_SOURCE)/signoff-runs/$(1)$(GRADE_SUFFIX_$(2)).full

# $(1) level, $(2) mode, $(3) corner, $(4) grade
handoff_measure = STEP=measure LEVEL=$(1) MODE=$(2) PERIOD=$(GRADE_PERIOD_$(4)) CORNER=$(HANDOFF_CORNER_$(3)) SDC=constraints/$(1).sdc \
	SIGNOFF_HELPER=$(HANDOFF_SDC_HELPER) LEFS="$(call handoff_lefs,$(1))" LIBS="$(call handoff_libs,$(1),$(3))" \
	DEF=$(call handoff_final,$(1),def) SPEF=$(HANDOFF_SPEF_WORK)/$(1)_$(HANDOFF_CORNER_$(3)).spef WORK=$(HANDOFF_SDC_WORK)/$(4) \
	RECORD=$(HANDOFF_SDC_WORK)/$(4)/$(1)_$(2)_$(3).record \
	$(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC_WORK)/$(4)/$(1)_$(2)_$(3).log 2>&1 || \
	{ tail -20 $(HANDOFF_SDC_WORK)/$(4)/$(1)_$(2)_$(3).log; exit 1; }; \
	grep -h '^$(1) $(2) ' $(HANDOFF_SDC_WORK)/$(4)/$(1)_$(2)_$(3).log

define handoff_sdc_rules
$(call handoff_sdc_file,$(1),$(2),$(3)): $(call content,scripts/handoff_sdc.tcl constraints/$(1).sdc) $(HANDOFF_SDC_HELPER) \
		$(call handoff_lefs,$(1)) $(call handoff_libs,$(1),slow) $(call handoff_libs,$(1),fast) \
		$(call handoff_built,$(1)) $(call handoff_final,$(1),def) $(call handoff_spef_files,$(1))
	@mkdir -p $(HANDOFF_SDC_WORK)/$(3) $$(@D)
	@$$(call handoff_measure,$(1),$(2),slow,$(3))
	@$$(call handoff_measure,$(1),$(2),fast,$(3))
	STEP=write SLOW_RECORD=$(HANDOFF_SDC_WORK)/$(3)/$(1)_$(2)_slow.record FAST_RECORD=$(HANDOFF_SDC_WORK)/$(3)/$(1)_$(2)_fast.record \
		OUT=$$@ tclsh scripts/handoff_sdc.tcl
endef
$(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(grade))))))

# read check: one session for each file and corner, on the final netlist and
# the hand-off parasitics of its level, against the grade's sign-off run
handoff_netlist = $(if $(filter signoff,$(HANDOFF_SDC_PARASITICS)),$(call handoff_signoff,$(1),$(GRADE))/layout/final.v,$(call handoff_final,$(1),v))
handoff_spef = $(if $(filter signoff,$(HANDOFF_SDC_PARASITICS)),$(call handoff_signoff,$(1),$(GRADE))/parasitics/$(HANDOFF_CORNER_$(2)).spef,$(HANDOFF_SPEF_WORK)/$(1)_$(HANDOFF_CORNER_$(2)).spef)
handoff_check = LEVEL=$(1) MODE=$(2) CORNER=$(HANDOFF_CORNER_$(3)) SDC=$(4) LIBS="$(call handoff_libs,$(1),$(3))" \
	NETLIST=$(call handoff_netlist,$(1)) SPEF=$(call handoff_spef,$(1),$(3)) \
	SIGNOFF_REPORT=$(or $(6),$(call handoff_signoff,$(1),$(GRADE))/report.json) REPORT=$(HANDOFF_SDC_GRADE_WORK)/check_$(1)_$(2)_$(3)$(5).rpt \
	$(STA) -no_init -exit scripts/check_handoff_sdc.tcl
handoff_check_log = $(HANDOFF_SDC_GRADE_WORK)/check_$(1)_$(2)_$(3)_$(HANDOFF_SDC_PARASITICS).log
handoff_check_run = $(call handoff_check,$(1),$(2),$(3),$(call handoff_sdc_file,$(1),$(2),$(GRADE)),_$(HANDOFF_SDC_PARASITICS)) \
		> $(call handoff_check_log,$(1),$(2),$(3)) 2>&1 || status=1; \
	grep -h '^handoff_sdc\|^  ' $(call handoff_check_log,$(1),$(2),$(3)) || tail -20 $(call handoff_check_log,$(1),$(2),$(3));

.PHONY: handoff-sdc handoff-sdc-all check-handoff-sdc test-check-handoff-sdc
handoff-sdc: $(HANDOFF_SDC_FILES)
handoff-sdc-all: $(HANDOFF_SDC_ALL)

check-handoff-sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(HANDOFF_SDC_GRADE_WORK)
	@status=0; \
	$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,slow fast,\
		$(call handoff_check_run,$(level),$(mode),$(corner))))) \
	exit $$status

# The read check must reject a misspelled port, outputs without delays, the
# project SDC itself and a sign-off report without the figure.
HANDOFF_SDC_CASES = $(HANDOFF_SDC_GRADE_WORK)/cases
handoff_expect_failure = if $(1) > $(HANDOFF_SDC_CASES)/$(2).log 2>&1; then \
		cat $(HANDOFF_SDC_CASES)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi; \
	grep -q -- '$(3)' $(HANDOFF_SDC_CASES)/$(2).log || { cat $(HANDOFF_SDC_CASES)/$(2).log; echo "$(2): no line '$(3)'"; exit 1; }; \
	echo "$(2): rejected, $$(grep -m1 -- '$(3)' $(HANDOFF_SDC_CASES)/$(2).log)"

test-check-handoff-sdc: $(call handoff_sdc_file,gsd_partition,func,$(GRADE))
	@mkdir -p $(HANDOFF_SDC_CASES)
	@cat $< tests/cases/handoff_sdc_misspelled_port.sdc > $(HANDOFF_SDC_CASES)/misspelled_port.sdc
	@awk '/^set_output_delay/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $< > $(HANDOFF_SDC_CASES)/no_output_delay.sdc
	@$(call handoff_expect_failure,$(call handoff_check,gsd_partition,func,slow,$(HANDOFF_SDC_CASES)/misspelled_port.sdc,_case),misspelled_port,port .in_dta\[0\]. not found)
	@$(call handoff_expect_failure,$(call handoff_check,gsd_partition,func,fast,$(HANDOFF_SDC_CASES)/no_output_delay.sdc,_case),no_output_delay,unconstrained [1-9][0-9]*: FAIL)
	@$(call handoff_expect_failure,$(call handoff_check,gsd_partition,func,slow,constraints/gsd_partition.sdc,_case),project_sdc,if is not a standard SDC command)
	@$(call handoff_expect_failure,$(call handoff_check,gsd_partition,func,slow,$<,_case,tests/cases/handoff_sdc_no_figures.json),no_figure,has no figure setup_slack_func_slow_1p08V_125C_ns)

# crosstalk on the reset nets
# The nets ahead of every reset pin are read flat across both levels, with the
# kit's extraction values for the share that switching neighbours hold, the
# hand-off parasitics for the rest, and the kit's transistor netlists for the
# drivers and the receivers' margins.
CROSSTALK_DIR := $(CHECK_DIR)/crosstalk
CROSSTALK_KIT = --lef $(KIT_DIR)/sg13g2_tech.lef --macro-lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef \
	--rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/magic/ihp-sg13g2-extract.tech \
	--cells $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
	--models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib \
	--spiceinit $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit
CROSSTALK_JOBS ?= 8
crosstalk_spef = $(HANDOFF_SPEF_WORK)/$(1)_$(FLAT_CORNER_$(2)).spef
net_loads_run = mkdir -p $(CROSSTALK_DIR) && \
	SIGNOFF_MODE=func PERIOD=$(PERIOD) SIGNOFF_CORNER=$(FLAT_CORNER_$(1)) FLAT_LIBS="$(FLAT_LIBS_$(1))" \
	FLAT_PARTITION_NETLIST=$(call flat_netlist,gsd_partition) FLAT_TOP_NETLIST=$(call flat_netlist,gsd_top) \
	FLAT_PARTITION_SPEF=$(call crosstalk_spef,gsd_partition,$(1)) FLAT_TOP_SPEF=$(call crosstalk_spef,gsd_top,$(1)) \
	FLAT_SDC=constraints/gsd_top.sdc NET_LOADS=$(CROSSTALK_DIR)/loads_$(1).txt \
	$(STA) -no_init -exit scripts/reset_net_loads.tcl > $(CROSSTALK_DIR)/loads_$(1).log 2>&1 || \
	{ tail -20 $(CROSSTALK_DIR)/loads_$(1).log; exit 1; }
crosstalk_run = python3 scripts/reset_crosstalk.py \
	--top-def $(call handoff_level,gsd_top)/final/final.def --partition-def $(call handoff_level,gsd_partition)/final/final.def \
	$(CROSSTALK_KIT) --margins $(CROSSTALK_DIR)/margins.json --jobs $(CROSSTALK_JOBS) \
	$(foreach corner,fast slow,--corner $(corner):$(call crosstalk_spef,gsd_top,$(corner)):$(call crosstalk_spef,gsd_partition,$(corner)):$(CROSSTALK_DIR)/loads_$(corner).txt) \
	--run-dir $(CROSSTALK_DIR)/$(1) --report $(2) $(3)

$(CROSSTALK_DIR)/margins.json: scripts/receiver_margins.py
	@mkdir -p $(CROSSTALK_DIR)
	@python3 scripts/receiver_margins.py --run-dir $(CROSSTALK_DIR)/margins --out $@ > $(CROSSTALK_DIR)/margins.log 2>&1 || \
		{ rm -f $@; tail -20 $(CROSSTALK_DIR)/margins.log; exit 1; }
	@tail -3 $(CROSSTALK_DIR)/margins.log

.PHONY: reset-crosstalk test-reset-crosstalk
reset-crosstalk: noise-estimate $(CROSSTALK_DIR)/margins.json $(FLAT_INPUTS) $(foreach level,gsd_partition gsd_top,$(call handoff_spef_files,$(level)))
	@$(call net_loads_run,fast)
	@$(call net_loads_run,slow)
	@$(call crosstalk_run,run,$(CROSSTALK_DIR)/reset_crosstalk.rpt,\
		$(foreach level,gsd_top gsd_partition,--listed $(level):$(NOISE_DIR)/$(level).rpt)) > $(CROSSTALK_DIR)/reset_crosstalk.log 2>&1; \
		status=$$?; grep -h '^reset_crosstalk' $(CROSSTALK_DIR)/reset_crosstalk.log; exit $$status

# the same layouts with twice the switching share, and a bad margin curve
test-reset-crosstalk: reset-crosstalk
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,$(call crosstalk_run,doubled,$(CASE_DIR)/crosstalk_doubled.rpt,--coupling-scale 2),crosstalk_doubled,FAIL.*at or over the margin)
	@$(call expect_failure,python3 scripts/receiver_margins.py --self-test --run-dir $(CASE_DIR)/margins_self_test,margins_self_test,.)

# README pictures, committed and made here
PICTURES ?= doc

.PHONY: picture
picture: $(PNR_DIR)/gsd_partition/10_final.png $(PNR_DIR)/gsd_top/10_final.png
	convert $(PNR_DIR)/gsd_partition/10_final.png -resize 900x900 -strip -colors 64 $(PICTURES)/partition_layout.png
	convert $(PNR_DIR)/gsd_top/10_final.png -resize 900x900 -strip -colors 64 $(PICTURES)/top_layout.png

# buffer trees and the cells that layout added
# Each level's final netlist is read beside its synthesized netlist with the
# slow Liberty of the cells and the memory, and for the top the partition's
# view. The tables of added cells are written for the run records.
BUFFER_TREES_DIR := $(CHECK_DIR)/buffer_trees
BUFFER_TREES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BUFFER_TREES_LIBS := $(BUFFER_TREES_CELLS) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
buffer_trees_run = python3 scripts/buffer_trees.py --level $(1) --netlist $(call level_final,$(1))/final.v \
	--synth $(SYN_DIR)/$(1)/$(1).v --explained signoff/buffer_trees.explained \
	--liberty $(BUFFER_TREES_LIBS) $(if $(filter gsd_top,$(1)),$(call level_views,gsd_partition)/gsd_partition_slow.lib) \
	--table $(BUFFER_TREES_DIR)/$(1)_added_cells.rst --report $(BUFFER_TREES_DIR)/$(1).rpt \
	> $(BUFFER_TREES_DIR)/$(1).log 2>&1 || status=1; cat $(BUFFER_TREES_DIR)/$(1).log;

.PHONY: buffer-trees test-buffer-trees
buffer-trees: gds-partition gds-top
	@mkdir -p $(BUFFER_TREES_DIR)
	@status=0; \
	$(call buffer_trees_run,gsd_partition) \
	$(call buffer_trees_run,gsd_top) \
	exit $$status

# The check must reject a buffered tie cell and a deep reset chain, a cell
# that no Liberty file holds, and an explanation of a net that has no tree.
# Of the spare clusters, only the one tied as the base holds it may pass.
buffer_trees_case = python3 scripts/buffer_trees.py --level tree_case --netlist $(1) \
	--synth tests/cases/buffer_trees_synth.v --liberty $(BUFFER_TREES_CELLS) $(2)

test-buffer-trees:
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,$(call buffer_trees_case,tests/cases/buffer_trees_bad.v,--table $(CASE_DIR)/buffer_trees_bad.rst),buffer_trees_bad,^buffer_trees: FAIL (4 items)$$)
	@for item in 'net one .* constant: 3 tree cells on a tie' 'net one .* tie fanout: 12 pins on one tie cell' \
			'net one .* size: 3 cells' 'net reset\[0\]  driver max_length1 .* 70 sinks .* depth: 7 cells in series'; do \
		grep -q "^FAIL  tree_case  $$item" $(CASE_DIR)/buffer_trees_bad.log || { echo "buffer_trees_bad: no line '$$item'"; exit 1; }; done
	@grep -q '^max_length  *4 ' $(CASE_DIR)/buffer_trees_bad.rst || { echo "buffer_trees_bad: no max_length row in the table"; exit 1; }
	@echo "buffer_trees_bad: all four items and the table of added cells"
	@sed -e 's/sg13g2_buf_1 fanout2/sg13g2_buf_3 fanout2/' tests/cases/buffer_trees_bad.v > $(CASE_DIR)/buffer_trees_unknown.v
	@$(call expect_failure,$(call buffer_trees_case,$(CASE_DIR)/buffer_trees_unknown.v),buffer_trees_unknown,^buffer_trees: ERROR .*cell sg13g2_buf_3 of fanout2 is in no Liberty file)
	@printf 'tree_case one accepted for the test\ntree_case lost_net accepted for the test\n' > $(CASE_DIR)/buffer_trees_stale.explained
	@$(call expect_failure,$(call buffer_trees_case,tests/cases/buffer_trees_bad.v,--explained $(CASE_DIR)/buffer_trees_stale.explained),buffer_trees_stale,^FAIL  tree_case  net lost_net  explanation:)
	@grep -q '^explained  tree_case  net one ' $(CASE_DIR)/buffer_trees_stale.log || { echo "buffer_trees_stale: net one not explained"; exit 1; }
	@$(call expect_failure,$(call buffer_trees_case,tests/cases/buffer_trees_spares.v),buffer_trees_spares,^buffer_trees: FAIL (4 items)$$)
	@for item in 'net spare_c01_tie_0 .* constant: 2 tree cells' 'net spare_c02_tie_0 .* constant: 1 tree cells' \
			'net spare_c03_tie_0 .* constant: 1 tree cells' 'net spare_c04_tie_0 .* tie fanout: 9 pins on one tie cell'; do \
		grep -q "^FAIL  tree_case  $$item" $(CASE_DIR)/buffer_trees_spares.log || { echo "buffer_trees_spares: no line '$$item'"; exit 1; }; done
	@! grep -q '^FAIL .*spare_c00' $(CASE_DIR)/buffer_trees_spares.log || { echo "buffer_trees_spares: the tied cluster c00 failed"; exit 1; }
	@echo "buffer_trees_spares: the four faulty clusters, and not the tied one"

# continuous integration
# The two function runs share the machine's cores. Early sign-off covers the
# configurations of both grades.
CI_STEPS = function-both kit synth test-check-cells check-cells-synth place-partition-strict test-check-floorplan \
	test-memory-clock-lead equiv-partition-placed-ci early test-check-lef-antenna test-handoff-manifest test-buffer-trees \
	memory-test test-memory-test test-check-atpg test-path-slews bad-count-reset test-bad-count-reset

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
	@echo "make ci          checks of every landing (function with coverage and mutants, synthesis, partition placement, equivalence, early sign-off of both grades)"
	@echo "make synth       synthesis of both levels"
	@echo "make place-partition, place-top, route-partition"
	@echo "make function    bench and mutants of both levels"
	@echo "make early       constraint checks before routing, both grades"
	@echo "make signoff     every level to GDS, whole sign-off of all four configurations (100 and 125 MHz) and the own checks"
	@echo "make own-checks  the project's own checks, those of functional timing at both grades"
	@echo "make handoff     GDS, LEF, Liberty, netlists, SPEF, SDC of both grades and the set-up script in build/handoff, with their listing"
	@echo "make atpg        stuck-at patterns and coverage of both levels (check-atpg holds the coverage target)"
	@echo "make atpg-fault-sample  sampled stuck-at faults injected into the final netlists and run against the patterns"
	@echo "make memory-test March C- of one memory of each kind through the ring (memory-test-all: all 20)"
	@echo "make extra-bench the configurations' two extra seed runs and the bench of bad counts over a core reset on the RTL and on the synthesized and final netlists"
	@echo "make bad-count-reset  the bench of bad counts over a core reset on the RTL at both clk periods (test-bad-count-reset: its failing case)"
	@echo "make check-handoff-sdc  the hand-off SDC files read against the hand-off views, beside sign-off's slack"
	@echo "                 GRADE=100mhz (default, clk 10 ns) or GRADE=125mhz (clk 8 ns) picks the grade of handoff-sdc,"
	@echo "                 check-handoff-sdc, flat-timing, timing-correlation and path-slews; results in folders of the grade"

# routed timing of the flow against sign-off's, and the slews on sign-off's
# worst setup paths, at the grade
# The routed stages report the functional endpoints of each grade beside
# their databases, and each is compared with that grade's sign-off run.
CORRELATION_DIR = $(CHECK_DIR)/correlation/$(GRADE)
correlation_run = python3 scripts/timing_correlation.py $(3) "$(1)$(GRADE_SUFFIX) $(2)" \
	$(call stage_db,$(1),$(2)).$(GRADE).endpoints.max $(call stage_db,$(1),$(2)).$(GRADE).endpoints.min \
	$(call grade_signoff,$(1))/timing/func/slow_1p08V_125C/sta.tsv $(call grade_signoff,$(1))/timing/func/fast_1p32V_m40C/sta.tsv \
	> $(CORRELATION_DIR)/$(1)_$(2).txt 2>&1 || status=1; cat $(CORRELATION_DIR)/$(1)_$(2).txt;

.PHONY: timing-correlation test-timing-correlation path-slews test-path-slews
timing-correlation:
	@mkdir -p $(CORRELATION_DIR)
	@status=0; \
	$(foreach level,gsd_partition gsd_top,\
		$(call correlation_run,$(level),8_global_route) \
		$(call correlation_run,$(level),10_final,--targets)) \
	exit $$status

# the final stage's worst endpoint read 0.5 ns lower must fail
test-timing-correlation:
	@mkdir -p $(GRADE_CASE_DIR)
	@python3 tests/cases/shift_worst_endpoint.py $(call stage_db,gsd_partition,10_final).$(GRADE).endpoints.max -0.5 > $(GRADE_CASE_DIR)/shifted.endpoints.max
	@$(call expect_failure,python3 scripts/timing_correlation.py --targets shifted $(GRADE_CASE_DIR)/shifted.endpoints.max \
		$(call stage_db,gsd_partition,10_final).$(GRADE).endpoints.min $(call grade_signoff,gsd_partition)/timing/func/slow_1p08V_125C/sta.tsv \
		$(call grade_signoff,gsd_partition)/timing/func/fast_1p32V_m40C/sta.tsv,$(GRADE)/timing_correlation_shifted,FAIL  shifted: setup WNS differs)

PATH_SLEWS_DIR = $(CHECK_DIR)/path_slews/$(GRADE)
path_slews_run = python3 scripts/check_path_slews.py 1.0 $(1)$(GRADE_SUFFIX) $(call grade_signoff,$(1))/timing/func/slow_1p08V_125C/setup.rpt \
	> $(PATH_SLEWS_DIR)/$(1).txt 2>&1 || status=1; cat $(PATH_SLEWS_DIR)/$(1).txt;

path-slews:
	@mkdir -p $(PATH_SLEWS_DIR)
	@status=0; \
	$(call path_slews_run,gsd_partition) \
	$(call path_slews_run,gsd_top) \
	exit $$status

test-path-slews:
	@mkdir -p $(GRADE_CASE_DIR)
	@$(call expect_failure,python3 scripts/check_path_slews.py 1.0 release_1_2 tests/cases/path_slews_release_1_2.rpt,$(GRADE)/path_slews_release_1_2,_04545_/Y (sg13g2_nor2_1) 1.173 ns)
