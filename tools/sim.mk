# Included by the top Makefile, which runs from the repository root, after
# tools.mk (POPPY, KIT_DIR, SYN_DIR, RTL_FILES) and layout.mk (PNR_DIR), with
# BUILD and level_final from the Makefile.

DFT_DIR ?= $(BUILD)/dft
SCAN_STAGE ?= 9_detail_route

# Every run is four-state from an all-X start. Netlists use the kit's cell
# models with specify blocks off, so they run with zero delays.
SIMULATE_TB = $(POPPY) sim -nospecify --threads 4 --seed 1 --top tb -f
SIM_SETTINGS = SIMULATE="$(SIMULATE_TB)" DFT_DIR=$(DFT_DIR) KIT_DIR=$(KIT_DIR) SYN_DIR=$(SYN_DIR) \
	PNR_DIR=$(PNR_DIR) SCAN_STAGE=$(SCAN_STAGE)

# a level's final netlists, its own first
level_netlists = $(strip $(call level_final,$(1))/final.v $(if $(filter gsd_top,$(1)),$(call level_final,gsd_partition)/final.v))

# unknown control outputs after both resets
.PHONY: xcheck xcheck-rtl xcheck-partition-netlist xcheck-top-netlist
xcheck: xcheck-rtl xcheck-partition-netlist xcheck-top-netlist

xcheck-rtl: $(KIT_DIR)/allowed_cells.txt
	$(SIM_SETTINGS) scripts/xcheck.sh rtl

xcheck-partition-netlist: $(KIT_DIR)/allowed_cells.txt $(SYN_DIR)/gsd_partition/gsd_partition.v
	$(SIM_SETTINGS) scripts/xcheck.sh partition-netlist

xcheck-top-netlist: $(KIT_DIR)/allowed_cells.txt $(SYN_DIR)/gsd_partition/gsd_partition.v $(SYN_DIR)/gsd_top/gsd_top.v
	$(SIM_SETTINGS) scripts/xcheck.sh top-netlist

# Shift through every chain of the stitched layouts; the layouts are not
# prerequisites, so that a check never starts a layout run.

.PHONY: scan-shift scan-shift-partition scan-shift-top
scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition: $(KIT_DIR)/allowed_cells.txt
	$(SIM_SETTINGS) tclsh scripts/scan_shift.tcl gsd_partition

scan-shift-top: $(KIT_DIR)/allowed_cells.txt
	$(SIM_SETTINGS) tclsh scripts/scan_shift.tcl gsd_top

# March C- of the state memories through the register ring, at RTL with the
# kit's SRAM model. MEMORIES is kinds (one memory of each code), all, or
# PARTITION.CODE, and MEMORY_TEST_FLAGS takes more plusargs (+words=N,
# +ring_delay=N, +ring_phase_ns=T).
MEMORY_TEST_DIR ?= $(BUILD)/memory_test
MEMORIES ?= kinds
MEMORY_TEST_FLAGS ?=
MEMORY_TEST_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEMORY_TEST_MODELS = $(KIT_DIR)/sg13g2_udp.v $(KIT_DIR)/sg13g2_stdcell.v \
	$(MEMORY_TEST_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(MEMORY_TEST_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
MEMORY_TEST_SOURCES = +define+FUNCTIONAL $(MEMORY_TEST_MODELS) $(RTL_FILES) tests/memory_test_tb.sv

# $(1) run name, $(2) more arguments; the run's own exit code is kept in its log folder
memory_test_run = mkdir -p $(MEMORY_TEST_DIR)/$(1) && started=$$(date +%s) && status=0 && \
	{ timeout 900 $(POPPY) sim -nospecify --threads 4 --seed 1 --top memory_test_tb $(MEMORY_TEST_SOURCES) $(2) \
		> $(MEMORY_TEST_DIR)/$(1)/sim.log 2>&1 || status=$$?; } && \
	echo "memory_test: $(1) run took $$(( $$(date +%s) - started )) s, exit $$status" && \
	echo $$status > $(MEMORY_TEST_DIR)/$(1)/status

.PHONY: memory-test memory-test-all test-memory-test
memory-test: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	@$(call memory_test_run,clean_$(MEMORIES),+memories=$(MEMORIES) $(MEMORY_TEST_FLAGS))
	@grep -h '^memory_test: \|^ERROR' $(MEMORY_TEST_DIR)/clean_$(MEMORIES)/sim.log || true
	@test "$$(cat $(MEMORY_TEST_DIR)/clean_$(MEMORIES)/status)" = 0 || { tail -20 $(MEMORY_TEST_DIR)/clean_$(MEMORIES)/sim.log; exit 1; }
	@grep -q '^memory_test: PASS, ' $(MEMORY_TEST_DIR)/clean_$(MEMORIES)/sim.log || { echo "memory_test: the run ended without its summary"; exit 1; }

memory-test-all:
	$(MAKE) memory-test MEMORIES=all

memory_test_comma := ,

# Each case must fail with a miscompare in exactly the words it corrupts:
# a stuck bit in one word, and two words that share their cells.
memory_test_case = $(call memory_test_run,$(1),-f tests/cases/$(1).f +memories=$(2)); \
	log=$(MEMORY_TEST_DIR)/$(1)/sim.log; \
	if [ "$$(cat $(MEMORY_TEST_DIR)/$(1)/status)" = 0 ]; then tail -20 $$log; echo "$(1): the test passed a corrupted memory"; exit 1; fi; \
	grep -q '^ERROR.*memory_test: FAIL, [1-9][0-9]* miscompares in 1 of 1 memories, 0 ring errors' $$log || \
		{ tail -20 $$log; echo "$(1): no FAIL line for miscompares alone"; exit 1; }; \
	found=$$(grep '^memory_test: failed word ' $$log | sed 's/, [0-9]* reads//'); \
	wanted=$$(printf '$(3)\n'); \
	[ "$$found" = "$$wanted" ] || { printf 'found:\n%s\nwanted:\n%s\n' "$$found" "$$wanted"; echo "$(1): other failed words"; exit 1; }; \
	echo "$(1): failed as it should:"; echo "$$found"

test-memory-test: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	@$(call memory_test_case,memory_stuck_bit,2.2,memory_test: failed word partition 2 memory 2 (medium variance) word 0x2a7$(memory_test_comma) bits 00002000)
	@$(call memory_test_case,memory_alias,3.3,memory_test: failed word partition 3 memory 3 (low variance) word 0x0c3$(memory_test_comma) bits ffffffff\nmemory_test: failed word partition 3 memory 3 (low variance) word 0x1c3$(memory_test_comma) bits ffffffff)

# Reset pulses on the final netlists, in test mode between a load of all ones
# and the unload, and in functional mode, where the registers' reset pins are
# probed after every clock edge. The registers that each reset clears come
# from the elaborated RTL.
ELABORATE = tools/elaborate.sh
SIM_CASE_DIR = $(CASE_DIR)

# A pattern file of more than ten patterns is split into up to PATTERN_JOBS
# runs of one thread each. At the top four runs took 0.9 s a pattern (81
# patterns in 71 s), where one run of four threads took 2.8 s.
PATTERN_JOBS ?= 4
SIMULATE_SLICE = $(POPPY) sim -nospecify --threads 1 --seed 1 --top tb -f
PATTERN_SETTINGS = $(SIM_SETTINGS) ELABORATE=$(ELABORATE) GATESYN=$(GATESYN) \
	PATTERN_SIM_JOBS=$(PATTERN_JOBS) SIMULATE_SLICE="$(SIMULATE_SLICE)"
level_settings = $(PATTERN_SETTINGS) PATTERN_NETLISTS="$(call level_netlists,$(1))"

.PHONY: reset-test reset-test-partition reset-test-top test-reset-test
reset-test: reset-test-partition reset-test-top

reset-test-partition: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	$(call level_settings,gsd_partition) python3 scripts/reset_test.py gsd_partition

reset-test-top: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	$(call level_settings,gsd_top) python3 scripts/reset_test.py gsd_top

# The test must fail in both modes on a copy with one flop's reset pin tied
# high: a core reset flop of the partition, and a ring reset flop of the top.
# It must also fail in functional mode on a partition whose reset register is
# bypassed there as in test mode, where the reset pins fall before edge 1.
# A spare flop with its reset pin tied high is out of the spare state and
# must fail as a flop without a register.
test-reset-test: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	@mkdir -p $(SIM_CASE_DIR)
	@python3 tests/cases/reset_bypass_stuck.py $(call level_final,gsd_partition)/final.v $(SIM_CASE_DIR)/reset_bypass_stuck.v
	@$(call expect_failure,$(PATTERN_SETTINGS) python3 scripts/reset_test.py gsd_partition \
		$(SIM_CASE_DIR)/reset_bypass_stuck.v,reset_bypass_stuck,^reset test: functional. rst_n pulse: .* RESET_B seen 0 expected 1 .*after clk edge 0)
	@python3 tests/cases/reset_tied_high.py $(call level_final,gsd_partition)/final.v $(SIM_CASE_DIR)/reset_tied_high_partition.v \
		'u_egress.out_valid$$_DFF_PP0_'
	@$(call expect_failure,$(PATTERN_SETTINGS) python3 scripts/reset_test.py gsd_partition \
		$(SIM_CASE_DIR)/reset_tied_high_partition.v,reset_tied_high_partition,^reset test: test mode.*u_egress.out_valid.*seen 1 expected 0)
	@grep -q '^reset test: functional, rst_n pulse: u_egress.out_valid.* RESET_B seen 1 expected 0' \
		$(SIM_CASE_DIR)/reset_tied_high_partition.log || { echo "reset_tied_high_partition: functional mode passed"; exit 1; }
	@python3 tests/cases/reset_tied_high.py $(call level_final,gsd_top)/final.v $(SIM_CASE_DIR)/reset_tied_high_top.v \
		'u_ring_node.pending$$_DFFE_PP0P_'
	@$(call expect_failure,$(PATTERN_SETTINGS) python3 scripts/reset_test.py gsd_top \
		$(SIM_CASE_DIR)/reset_tied_high_top.v $(call level_final,gsd_partition)/final.v,reset_tied_high_top,^reset test: test mode. pattern 2: u_ring_node.pending.*seen 1 expected 0)
	@grep -q '^reset test: functional, ring_rst_n pulse: u_ring_node.pending.* RESET_B seen 1 expected 0' \
		$(SIM_CASE_DIR)/reset_tied_high_top.log || { echo "reset_tied_high_top: functional mode passed"; exit 1; }
	@python3 tests/cases/spare_flop_cases.py released $(call level_final,gsd_partition)/final.v $(SIM_CASE_DIR)/reset_spare_released.v
	@$(call expect_failure,$(PATTERN_SETTINGS) python3 scripts/reset_test.py gsd_partition \
		$(SIM_CASE_DIR)/reset_spare_released.v,reset_spare_released,^reset test: .*spare_c[0-9]*_sdfrbpq_1_[0-9]* holds no register bit of the RTL)

# Stuck-at patterns on the final netlists: PARTITION_PATTERNS and
# TOP_PATTERNS name the files. The self-test writes patterns whose unload
# follows from the chains and the RTL alone and runs them the same way.
.PHONY: pattern-sim-partition pattern-sim-top pattern-selftest pattern-selftest-partition pattern-selftest-top test-pattern-sim
pattern-sim-partition: $(KIT_DIR)/allowed_cells.txt
	@test -n "$(PARTITION_PATTERNS)" || { echo "pattern-sim-partition: set PARTITION_PATTERNS to the pattern file"; exit 1; }
	$(call level_settings,gsd_partition) python3 scripts/pattern_sim.py gsd_partition $(PARTITION_PATTERNS)

pattern-sim-top: $(KIT_DIR)/allowed_cells.txt
	@test -n "$(TOP_PATTERNS)" || { echo "pattern-sim-top: set TOP_PATTERNS to the pattern file"; exit 1; }
	$(call level_settings,gsd_top) python3 scripts/pattern_sim.py gsd_top $(TOP_PATTERNS)

pattern-selftest: pattern-selftest-partition pattern-selftest-top

pattern-selftest-partition: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	$(call level_settings,gsd_partition) python3 scripts/pattern_selftest.py gsd_partition

pattern-selftest-top: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	$(call level_settings,gsd_top) python3 scripts/pattern_selftest.py gsd_top

# a copy of the partition's shift patterns with one unload bit flipped must fail on that bit alone
test-pattern-sim: pattern-selftest-partition
	@mkdir -p $(SIM_CASE_DIR)
	@python3 tests/cases/pattern_flipped_bit.py $(DFT_DIR)/pattern_selftest/gsd_partition/shift.patterns \
		$(SIM_CASE_DIR)/flipped_bit.patterns 2 1 > $(SIM_CASE_DIR)/flipped_bit.expected
	@if $(call level_settings,gsd_partition) python3 scripts/pattern_sim.py gsd_partition $(SIM_CASE_DIR)/flipped_bit.patterns \
		$(SIM_CASE_DIR)/flipped_bit > $(SIM_CASE_DIR)/flipped_bit.log 2>&1; then \
		cat $(SIM_CASE_DIR)/flipped_bit.log; echo "pattern_sim_flipped_bit: the simulation passed a flipped bit"; exit 1; fi
	@grep -qxF -f $(SIM_CASE_DIR)/flipped_bit.expected $(SIM_CASE_DIR)/flipped_bit.log && \
		grep -q '^pattern sim: [0-9]* patterns, [0-9]* bits compared, 1 mismatches' $(SIM_CASE_DIR)/flipped_bit.log || \
		{ cat $(SIM_CASE_DIR)/flipped_bit.log; echo "pattern_sim_flipped_bit: not the one flipped bit"; exit 1; }
	@echo "pattern_sim_flipped_bit: rejected, $$(cat $(SIM_CASE_DIR)/flipped_bit.expected)"

# bad counts over a core reset
# A bench of the top's ports (tests/bad_count_reset_tb.sv): one pixel is
# flagged and the core reset swept over the path from its report to its
# count, and no bad count may read nonzero after the reset. It runs here on
# the RTL at both grades' clk periods, and in the extra bench below on the
# netlists; sign-off takes it as an extra bench of both top configurations.
BAD_COUNT_RESET_DIR = $(BUILD)/bad_count_reset
BAD_COUNT_RESET_TB := tests/bad_count_reset_tb.sv
BAD_COUNT_RESET_PLUSARGS := +cell=6

# $(1) run name, $(2) RTL and netlists, $(3) clk period in ns, $(4) folder;
# the simulator exits 0 whatever the verdict, so a run passes on its last line alone
bad_count_reset_run = mkdir -p $(4) && log=$(4)/$(1).log && \
	printf '%s\n' +define+FUNCTIONAL $(MEMORY_TEST_MODELS) $(2) $(BAD_COUNT_RESET_TB) > $(4)/$(1).f && \
	$(POPPY) sim -nospecify --threads 4 --seed 1 --top bad_count_reset_tb -f $(4)/$(1).f \
		$(BAD_COUNT_RESET_PLUSARGS) +period_ns=$(3) > $$log 2>&1; \
	last=$$(tail -1 $$log); \
	if [ "$$last" = "BENCH PASS" ]; then echo "bad count reset: $(1) $(BAD_COUNT_RESET_PLUSARGS) +period_ns=$(3): BENCH PASS"; \
	else grep '^bad_count_reset: ' $$log | head -5; echo "bad count reset: FAIL $(1) $(BAD_COUNT_RESET_PLUSARGS) +period_ns=$(3) ends with '$$last'"; false; fi

.PHONY: bad-count-reset test-bad-count-reset
bad-count-reset: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	@$(call bad_count_reset_run,rtl,$(RTL_FILES),10,$(BAD_COUNT_RESET_DIR))
	@$(call bad_count_reset_run,rtl,$(RTL_FILES),8,$(BAD_COUNT_RESET_DIR)/8ns)

# The bench must fail on a copy of the RTL whose top report register has
# lost its reset, with a count found after the reset.
test-bad-count-reset: $(KIT_DIR)/allowed_cells.txt $(RTL_FILES)
	@mkdir -p $(SIM_CASE_DIR)
	@python3 tests/cases/drop_statement.py rtl/gsd_bad_count.v 19 "report <= 8'd0;" $(SIM_CASE_DIR)/bad_count_lost_reset.v
	@$(call expect_failure,($(call bad_count_reset_run,lost_reset,$(filter-out rtl/gsd_bad_count.v,$(RTL_FILES)) \
		$(SIM_CASE_DIR)/bad_count_lost_reset.v,10,$(SIM_CASE_DIR)/bad_count_reset)),bad_count_lost_reset,^bad_count_reset: ERROR BAD_COUNT(0) reads 00000001 after a core reset)
	@grep -q "^bad count reset: FAIL lost_reset" $(CASE_DIR)/bad_count_lost_reset.log || \
		{ echo "bad_count_lost_reset: no verdict line"; exit 1; }

# extra bench
# Sign-off's bench takes twelve runs, so each configuration lists two seed
# repeats under [[extra_bench]], and each top configuration the bench of bad
# counts over a core reset too, which sign-off counts for coverage and
# mutants but runs in neither its bench nor its gate-level checks. They run
# here on the RTL and on each level's synthesized and final netlists; a
# partition netlist takes the place of rtl/gsd_partition.v under the RTL of
# the top, whose reset synchronizers and clock gates share files with the
# partition's modules. The simulator exits 0 whatever the verdict, so a run passes on its
# last line alone.
EXTRA_BENCH_DIR = $(BUILD)/extra_bench
# the two repeats as the configurations list them, test:seed
EXTRA_BENCH_RUNS := reset_ring:5 outside:6
EXTRA_BENCH_TB := tb/gsd_model.sv tb/gsd_tb.sv
EXTRA_BENCH_OUTER_RTL := $(filter-out rtl/gsd_partition.v,$(RTL_FILES))
EXTRA_BENCH_VIEWS := rtl partition_synth partition_final top_synth top_final
extra_bench_files_rtl = $(RTL_FILES)
extra_bench_files_partition_synth = $(EXTRA_BENCH_OUTER_RTL) $(SYN_DIR)/gsd_partition/gsd_partition.v
extra_bench_files_partition_final = $(EXTRA_BENCH_OUTER_RTL) $(call level_final,gsd_partition)/final.v
extra_bench_files_top_synth = $(SYN_DIR)/gsd_top/gsd_top.v $(SYN_DIR)/gsd_partition/gsd_partition.v
extra_bench_files_top_final = $(call level_netlists,gsd_top)

# $(1) view, $(2) netlists and RTL, $(3) run folder
extra_bench_run = mkdir -p $(3) && \
	printf '%s\n' +define+FUNCTIONAL $(MEMORY_TEST_MODELS) $(2) $(EXTRA_BENCH_TB) > $(3)/$(1).f && \
	status=0 && for run in $(EXTRA_BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run\#*:}; log=$(3)/$(1)-$$test-$$seed.log; \
		$(POPPY) sim -nospecify --threads 4 --seed 1 --top gsd_tb -f $(3)/$(1).f +test=$$test +seed=$$seed > $$log 2>&1; \
		last=$$(tail -1 $$log); \
		if [ "$$last" = "BENCH PASS" ]; then echo "extra bench: $(1) +test=$$test +seed=$$seed: BENCH PASS"; \
		else echo "extra bench: FAIL $(1) +test=$$test +seed=$$seed ends with '$$last'"; status=1; fi; \
	done && { ( $(call bad_count_reset_run,$(1),$(2),10,$(3)/bad_count_reset) ) | sed 's/^bad count reset: /extra bench: bad count reset, /' ; \
		[ $${PIPESTATUS[0]} = 0 ] || status=1; } && [ $$status = 0 ]

.PHONY: extra-bench test-extra-bench
extra-bench: $(KIT_DIR)/allowed_cells.txt $(SYN_DIR)/gsd_partition/gsd_partition.v $(SYN_DIR)/gsd_top/gsd_top.v \
		$(call level_netlists,gsd_top)
	@failed=0; \
	$(foreach view,$(EXTRA_BENCH_VIEWS),($(call extra_bench_run,$(view),$(extra_bench_files_$(view)),$(EXTRA_BENCH_DIR))) || failed=1; ) \
	exit $$failed

# a final top netlist with ring_out_valid tied low must fail all three runs
test-extra-bench: $(KIT_DIR)/allowed_cells.txt $(call level_netlists,gsd_top)
	@mkdir -p $(SIM_CASE_DIR)
	@python3 tests/cases/tied_output.py $(call level_final,gsd_top)/final.v ring_out_valid $(SIM_CASE_DIR)/tied_ring_out_valid.v
	@$(call expect_failure,($(call extra_bench_run,tied_ring_out_valid,$(SIM_CASE_DIR)/tied_ring_out_valid.v \
		$(call level_final,gsd_partition)/final.v,$(SIM_CASE_DIR)/extra_bench)),extra_bench_tied_output,^extra bench: FAIL tied_ring_out_valid +test=reset_ring +seed=5)
	@grep -q '^extra bench: FAIL tied_ring_out_valid +test=outside +seed=6' $(CASE_DIR)/extra_bench_tied_output.log || \
		{ echo "extra_bench_tied_output: +test=outside +seed=6 passed"; exit 1; }
	@grep -q '^extra bench: bad count reset, FAIL tied_ring_out_valid ' $(CASE_DIR)/extra_bench_tied_output.log || \
		{ echo "extra_bench_tied_output: the bad count reset run passed"; exit 1; }
