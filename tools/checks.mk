# Included by the top Makefile after tools.mk and layout.mk (BUILD, KIT_DIR,
# PNR_DIR, LAYPNR, SIGNOFF_OUT, the grade's GRADE and PERIOD, and the
# level_final and stage_db paths). The side checks of sign-off run their
# scripts in laypnr, which reads the layout databases, and in sta.

CHECK_DIR := $(BUILD)/checks
CHECK_SESSION = $(LAYPNR) -exit
STA ?= sta
KLAYOUT_PYTHON ?= python3

# CHECK_LAYOUT picks the layout that the checks read: final, routed, or auto
# for the final one where it exists.
CHECK_LAYOUT ?= auto
FINAL_LAYOUT_gsd_partition ?= $(call level_final,gsd_partition)/final.odb
FINAL_LAYOUT_gsd_top ?= $(call level_final,gsd_top)/final.odb
FINAL_GDS_gsd_partition ?= $(call level_final,gsd_partition)/final.gds
FINAL_GDS_gsd_top ?= $(call level_final,gsd_top)/final.gds

check_source = $(strip $(if $(filter final routed,$(CHECK_LAYOUT)),$(CHECK_LAYOUT),\
	$(if $(filter auto,$(CHECK_LAYOUT)),$(if $(wildcard $(FINAL_LAYOUT_$(1))),final,routed),\
	$(error CHECK_LAYOUT is $(CHECK_LAYOUT), not final, routed or auto))))
check_layout = $(if $(filter final,$(call check_source,$(1))),$(FINAL_LAYOUT_$(1)),$(call stage_db,$(1),9_detail_route).odb)

# flat timing inputs
# Once a whole sign-off run has written a level's netlist and parasitics,
# those are read. Until then the netlist is written from the layout, and the
# parasitics are those that the flow wrote beside it, or are extracted here.
# The flow extracts one set of parasitics, which then serves both corners.
# Both grades' runs read the same layouts, so the 100 MHz run's netlist and
# parasitics serve the checks of either grade.
SIGNOFF_FULL = $(SIGNOFF_OUT)/$(1).full
FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_GRADE_DIR = $(FLAT_DIR)/$(GRADE)
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_LIBS_slow = $(wildcard $(KIT_DIR)/*slow*.lib) $(wildcard $(SRAM_LIB_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow*.lib)
FLAT_LIBS_fast = $(wildcard $(KIT_DIR)/*fast*.lib) $(wildcard $(SRAM_LIB_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast*.lib)
FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_fast = fast_1p32V_m40C

signoff_netlist = $(wildcard $(call SIGNOFF_FULL,$(1))/layout/final.v)
signoff_spef = $(if $(call signoff_netlist,$(1)),$(firstword $(wildcard $(call SIGNOFF_FULL,$(1))/parasitics/*$(2)*.spef)))
signoff_read = $(and $(call signoff_spef,$(1),slow),$(call signoff_spef,$(1),fast))
layout_spef = $(wildcard $(basename $(call check_layout,$(1))).spef)
flat_netlist = $(if $(call signoff_read,$(1)),$(call signoff_netlist,$(1)),$(FLAT_DIR)/$(1).v)
flat_spef = $(if $(call signoff_read,$(1)),$(call signoff_spef,$(1),$(2)),$(or $(call layout_spef,$(1)),$(FLAT_DIR)/$(1).spef))

$(FLAT_DIR)/%.v: FORCE
	@mkdir -p $(@D)
	ODB=$(call check_layout,$*) NETLIST=$@ $(CHECK_SESSION) tools/write_netlist.tcl > $(FLAT_DIR)/$*.netlist.log 2>&1 || \
		{ rm -f $@; tail -20 $(FLAT_DIR)/$*.netlist.log; exit 1; }

$(FLAT_DIR)/%.spef: FORCE
	@mkdir -p $(@D)
	DESIGN=$* LAYOUT=$(call check_layout,$*) SPEF=$@ $(CHECK_SESSION) scripts/extract_spef.tcl > $(FLAT_DIR)/$*.extract.log 2>&1 || \
		{ rm -f $@; tail -20 $(FLAT_DIR)/$*.extract.log; exit 1; }

FLAT_INPUTS = $(call flat_netlist,gsd_partition) $(call flat_netlist,gsd_top)
flat_run = mkdir -p $(FLAT_GRADE_DIR) && \
	SIGNOFF_MODE=$(1) PERIOD=$(PERIOD) SIGNOFF_CORNER=$(FLAT_CORNER_$(2)) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_PARTITION_NETLIST=$(call flat_netlist,gsd_partition) FLAT_TOP_NETLIST=$(call flat_netlist,gsd_top) \
	FLAT_PARTITION_SPEF=$(call flat_spef,gsd_partition,$(2)) FLAT_TOP_SPEF=$(call flat_spef,gsd_top,$(2)) \
	FLAT_SDC=$(or $(3),constraints/gsd_top.sdc) FLAT_REPORT=$(FLAT_GRADE_DIR)/$(1)_$(2)$(4).rpt $(5) \
	$(STA) -no_init -exit scripts/flat_timing.tcl

FLAT_RUNS := func-slow func-fast shift-slow shift-fast
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_INPUTS) \
		$(call flat_spef,gsd_partition,slow) $(call flat_spef,gsd_top,slow) \
		$(call flat_spef,gsd_partition,fast) $(call flat_spef,gsd_top,fast)
	@$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) > $(FLAT_GRADE_DIR)/$(subst -,_,$*).log 2>&1; status=$$?; \
		grep -h '^flat_timing' $(FLAT_GRADE_DIR)/$(subst -,_,$*).log || tail -20 $(FLAT_GRADE_DIR)/$(subst -,_,$*).log; exit $$status

# hold buffers and layout targets
.PHONY: hold-buffers layout-targets
hold_run = DESIGN=$(1) LAYOUT=$(2) REPORT=$(3) $(CHECK_SESSION) scripts/hold_buffers.tcl

hold-buffers:
	@mkdir -p $(CHECK_DIR)/hold_buffers
	@status=0; \
	$(call hold_run,gsd_partition,$(call check_layout,gsd_partition),$(CHECK_DIR)/hold_buffers/gsd_partition.rpt) \
		> $(CHECK_DIR)/hold_buffers/gsd_partition.log 2>&1 || status=1; \
	$(call hold_run,gsd_top,$(call check_layout,gsd_top),$(CHECK_DIR)/hold_buffers/gsd_top.rpt) \
		> $(CHECK_DIR)/hold_buffers/gsd_top.log 2>&1 || status=1; \
	grep -h -v '^read \|^generated-by' $(CHECK_DIR)/hold_buffers/gsd_partition.log $(CHECK_DIR)/hold_buffers/gsd_top.log; \
	exit $$status

gds_check = if [ -f $(FINAL_GDS_$(1)) ]; then \
		$(KLAYOUT_PYTHON) scripts/gds_top_metal2.py $(FINAL_GDS_$(1)) $(1) || status=1; \
	elif [ $(call check_source,$(1)) = final ]; then \
		echo "FAIL  GDS of $(1): $(FINAL_GDS_$(1)) is missing beside the final layout"; status=1; \
	else \
		echo "unchecked  GDS of $(1): none at the routed stage"; \
	fi

layout-targets:
	@mkdir -p $(CHECK_DIR)/layout_targets
	@status=0; \
	DESIGN=gsd_partition STEP=floorplan LAYOUT=$(PNR_DIR)/gsd_partition/1_floorplan.odb \
		$(CHECK_SESSION) scripts/layout_targets.tcl > $(CHECK_DIR)/layout_targets/floorplan.log 2>&1 || status=1; \
	DESIGN=gsd_partition STEP=final LAYOUT=$(call check_layout,gsd_partition) \
		$(CHECK_SESSION) scripts/layout_targets.tcl > $(CHECK_DIR)/layout_targets/gsd_partition.log 2>&1 || status=1; \
	DESIGN=gsd_top STEP=final LAYOUT=$(call check_layout,gsd_top) \
		$(CHECK_SESSION) scripts/layout_targets.tcl > $(CHECK_DIR)/layout_targets/gsd_top.log 2>&1 || status=1; \
	grep -h -v '^read \|^generated-by' $(addprefix $(CHECK_DIR)/layout_targets/,floorplan.log gsd_partition.log gsd_top.log); \
	$(call gds_check,gsd_partition); \
	$(call gds_check,gsd_top); \
	exit $$status

# own checks on bad inputs
# Each case builds a faulty copy of a real input under build/checks/cases,
# runs the check on it, and passes only where the check fails with the
# expected line. The cases of a check that runs at each grade keep their
# logs in the grade's folder.
CASE_DIR := $(CHECK_DIR)/cases
GRADE_CASE_DIR = $(CASE_DIR)/$(GRADE)
expect_failure = if $(1) > $(CASE_DIR)/$(2).log 2>&1; then \
		cat $(CASE_DIR)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; fi; \
	grep -q -- '$(3)' $(CASE_DIR)/$(2).log || { cat $(CASE_DIR)/$(2).log; echo "$(2): no line '$(3)'"; exit 1; }; \
	echo "$(2): rejected, $$(grep -m1 -- '$(3)' $(CASE_DIR)/$(2).log)"
make_case = DESIGN=$(1) LAYOUT=$(2) BAD=$(CASE_DIR)/$(3).odb $(CHECK_SESSION) tests/cases/$(3).tcl > $(CASE_DIR)/$(3).make.log 2>&1 || \
	{ tail -20 $(CASE_DIR)/$(3).make.log; exit 1; }

.PHONY: test-own-checks test-flat-timing test-hold-buffers test-layout-targets
test-own-checks: test-hold-buffers test-layout-targets

# A clk of 3 ns, a hold uncertainty of 1 ns, outputs without delays and a
# missing parasitics file must each fail. An edited copy that equals the
# project SDC stops the case, since it would test the SDC unchanged.
test-flat-timing: $(FLAT_INPUTS) $(call flat_spef,gsd_partition,slow) $(call flat_spef,gsd_top,slow) \
		$(call flat_spef,gsd_partition,fast) $(call flat_spef,gsd_top,fast)
	@mkdir -p $(GRADE_CASE_DIR)
	@sed -e 's/set_clock_uncertainty -hold 0.05 \[get_clocks clk\]/set_clock_uncertainty -hold 1.0 [get_clocks clk]/' constraints/gsd_top.sdc > $(GRADE_CASE_DIR)/hold_uncertainty.sdc
	@grep -v 'set_output_delay .*get_ports out\*' constraints/gsd_top.sdc > $(GRADE_CASE_DIR)/no_output_delay.sdc
	@for copy in hold_uncertainty no_output_delay; do \
		! cmp -s constraints/gsd_top.sdc $(GRADE_CASE_DIR)/$$copy.sdc || { echo "flat_timing_$$copy: the SDC has no line to change"; exit 1; }; done
	@$(call expect_failure,$(call flat_run,func,slow,,_case,PERIOD=3),$(GRADE)/flat_timing_setup,setup -[0-9.]* ns.*FAIL)
	@$(call expect_failure,$(call flat_run,func,fast,$(GRADE_CASE_DIR)/hold_uncertainty.sdc,_case),$(GRADE)/flat_timing_hold,hold -[0-9.]* ns.*FAIL)
	@$(call expect_failure,$(call flat_run,func,slow,$(GRADE_CASE_DIR)/no_output_delay.sdc,_case),$(GRADE)/flat_timing_unconstrained,[1-9][0-9]* unconstrained.*FAIL)
	@$(call expect_failure,$(call flat_run,func,slow,,_case,FLAT_PARTITION_SPEF=$(GRADE_CASE_DIR)/missing.spef),$(GRADE)/flat_timing_missing,cannot read $(GRADE_CASE_DIR)/missing.spef)

test-hold-buffers:
	@mkdir -p $(CASE_DIR)
	@$(call make_case,gsd_partition,$(call check_layout,gsd_partition),spare_delay_cells)
	@$(call expect_failure,$(call hold_run,gsd_partition,$(CASE_DIR)/spare_delay_cells.odb,$(CASE_DIR)/spare_delay_cells.rpt),hold_buffers_area,FAIL .hold cells over)
	@$(call make_case,gsd_partition,$(call check_layout,gsd_partition),memory_delay_cells)
	@$(call expect_failure,$(call hold_run,gsd_partition,$(CASE_DIR)/memory_delay_cells.odb,$(CASE_DIR)/memory_delay_cells.rpt),hold_buffers_memory,FAIL .*memory input delay cells over)
	@$(call make_case,gsd_partition,$(call check_layout,gsd_partition),spare_named_delay_cells)
	@$(call expect_failure,$(call hold_run,gsd_partition,$(CASE_DIR)/spare_named_delay_cells.odb,$(CASE_DIR)/spare_named_delay_cells.rpt),hold_buffers_spare_named,FAIL .hold cells over)

test-layout-targets:
	@mkdir -p $(CASE_DIR)
	@$(call make_case,gsd_partition,$(PNR_DIR)/gsd_partition/1_floorplan.odb,half_core)
	@$(call expect_failure,DESIGN=gsd_partition STEP=floorplan LAYOUT=$(CASE_DIR)/half_core.odb $(CHECK_SESSION) scripts/layout_targets.tcl,layout_targets_aspect,^FAIL  aspect)
	@$(call make_case,gsd_top,$(call check_layout,gsd_top),moved_partition)
	@$(call expect_failure,DESIGN=gsd_top STEP=final LAYOUT=$(CASE_DIR)/moved_partition.odb $(CHECK_SESSION) scripts/layout_targets.tcl,layout_targets_channel,^FAIL  channel u_part0 to u_part1)
	@$(call make_case,gsd_partition,$(call check_layout,gsd_partition),top_metal2_straps)
	@$(call expect_failure,DESIGN=gsd_partition STEP=final LAYOUT=$(CASE_DIR)/top_metal2_straps.odb $(CHECK_SESSION) scripts/layout_targets.tcl,layout_targets_top_metal2,^FAIL  no TopMetal2)
	@grep -q '^FAIL  TM2.bR' $(CASE_DIR)/layout_targets_top_metal2.log || { echo "layout_targets_top_metal2: TM2.bR passed"; exit 1; }
	@echo "layout_targets_top_metal2: rejected, $$(grep -m1 '^FAIL  TM2.bR' $(CASE_DIR)/layout_targets_top_metal2.log)"
	@$(KLAYOUT_PYTHON) tests/cases/top_metal2_gds.py $(CASE_DIR)/top_metal2.gds
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/gds_top_metal2.py $(CASE_DIR)/top_metal2.gds,gds_top_metal2,^FAIL  TM2.bR in GDS.* 2 edge pairs under)

# noise estimate
# Each level's final database is read with sign-off's parasitics at both
# corners, and the repair's estimate of nets that neighbours could flip is
# read net by net in trials that are taken back (tools/noise_estimate.tcl).
NOISE_DIR := $(CHECK_DIR)/noise
NOISE_SPEF_DIR ?= $(BUILD)/handoff_spef
noise_run = DESIGN=$(1) THREADS=$(PNR_THREADS) LAYOUT_OPTIONS=tools/layout_options.tcl \
	NOISE_SPEF_SLOW=$(2)/$(1)_slow_1p08V_125C.spef NOISE_SPEF_FAST=$(2)/$(1)_fast_1p32V_m40C.spef \
	NOISE_REPORT=$(3) $(CHECK_SESSION) tools/noise_estimate.tcl

define noise_rules
noise-estimate-$(1): $(call stage_db,$(1),10_final).odb $(call content,tools/noise_estimate.tcl) \
		$(NOISE_SPEF_DIR)/$(1)_slow_1p08V_125C.spef $(NOISE_SPEF_DIR)/$(1)_fast_1p32V_m40C.spef
	@mkdir -p $(NOISE_DIR)
	@$$(call noise_run,$(1),$(NOISE_SPEF_DIR),$(NOISE_DIR)/$(1).rpt) > $(NOISE_DIR)/$(1).log 2>&1 || \
		{ tail -20 $(NOISE_DIR)/$(1).log; exit 1; }
	@grep '^noise_estimate:' $(NOISE_DIR)/$(1).log
endef
$(eval $(call noise_rules,gsd_partition))
$(eval $(call noise_rules,gsd_top))

.PHONY: noise-estimate noise-estimate-gsd_partition noise-estimate-gsd_top test-noise-estimate
noise-estimate: noise-estimate-gsd_partition noise-estimate-gsd_top

# the estimate must stop where sign-off's parasitics are missing
test-noise-estimate: $(call stage_db,gsd_partition,10_final).odb
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,$(call noise_run,gsd_partition,$(CASE_DIR)/no_parasitics,$(CASE_DIR)/noise_missing.rpt),noise_estimate_missing,cannot read the slow parasitics)
