# Included by the top Makefile after tools.mk and layout.mk, and run from the
# repository root, with BUILD and stage_db from the Makefile.

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET ?= 300
PNR_DIR ?= build/pnr
PLACED_STAGE ?= 9_detail_route

SRAM_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_LIBS = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)
EQUIV_RUN = LIBS="$(EQUIV_LIBS)" BUDGET=$(EQUIV_BUDGET) EQCHECK=$(EQCHECK) tools/equiv_run.sh
EQUIV_SCRIPTS = $(call content,tools/equiv.mk) $(call content,tools/equiv_run.sh)

PARTITION_SYN = $(SYN_DIR)/gsd_partition
TOP_SYN = $(SYN_DIR)/gsd_top
PLACED = $(EQUIV_DIR)/placed
PLACED_NETLIST = $(PLACED)/$(PLACED_STAGE)/gsd_partition_without_scan.v

.PHONY: equiv equiv-partition-synth equiv-top-synth equiv-partition-placed equiv-top-placed test-equiv-altered

equiv: equiv-partition-synth equiv-top-synth equiv-partition-placed equiv-top-placed

# partition after synthesis
# test_mode is held low in the main job. When it is free, every clear comes
# through the mux of the reset bypass, and the control rule has no answer for
# the 16 reset-to-1 registers that are stored inverted, as they have no
# partner of their own. The second job frees test_mode with the control rule
# off, so that the bypass and the SCE pins of the instantiated gates are
# still compared as logic.
equiv-partition-synth: $(PARTITION_SYN)/gsd_partition.v $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) $(EQUIV_DIR)/partition_synth gsd_partition $(PARTITION_SYN)/reference.v $< $(PARTITION_SYN)/hints \
		"clock: ['clk']" "clock_gates: as_enables" "constants: {test_mode: 0}"
	$(EQUIV_RUN) $(EQUIV_DIR)/partition_synth_test_mode gsd_partition $(PARTITION_SYN)/reference.v $< $(PARTITION_SYN)/hints \
		"clock: ['clk']" "clock_gates: as_enables" "control_rule: off"

# top after synthesis, with the partitions as boxes
# The control rule is off because of the two clocks. The crossings between
# clk and ring_clk are left to the crossing check of sign-off.
equiv-top-synth: $(TOP_SYN)/gsd_top.v $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) $(EQUIV_DIR)/top_synth gsd_top $(TOP_SYN)/reference.v $< $(TOP_SYN)/hints \
		"clock: ['clk', 'ring_clk']" "control_rule: off"

# placed partition, after scan swap and stitching
$(PLACED_NETLIST): $(call stage_db,gsd_partition,$(PLACED_STAGE)).odb $(call content,tools/write_netlist.tcl)
	mkdir -p $(@D)
	ODB=$< NETLIST=$(@D)/gsd_partition.v NETLIST_WITHOUT_SCAN=$@ $(PNR) tools/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(PLACED)/reference.v: $(RTL_FILES) $(EQUIV_LIBS)
	mkdir -p $(@D)
	$(GATESYN) -e "read_liberty $(EQUIV_LIBS)" \
		"read_rtl -top gsd_partition -parameter LANES=$(LANES) $(RTL_FILES)" \
		"remove_ports scan_out" \
		"write_reference -findings $(@D)/reference.findings $@" > $(@D)/reference.log 2>&1 \
		|| { tail -20 $(@D)/reference.log; exit 1; }

# The inferred clock gates are to have SCE on test_mode after scan insertion,
# which opens them unlike the enables of the RTL, so test_mode is held low.
PLACED_KEYS = "clock: ['clk']" "clock_gates: as_enables" "constants: {scan_en: 0, test_mode: 0}"

equiv-partition-placed: $(PLACED_NETLIST) $(PLACED)/reference.v $(PARTITION_SYN)/gsd_partition.v $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) $(EQUIV_DIR)/partition_placed gsd_partition $(PLACED)/reference.v $< $(PARTITION_SYN)/hints $(PLACED_KEYS)

# placed top, after scan stitching, with the partitions as boxes
TOP_PLACED = $(EQUIV_DIR)/top_placed
TOP_PLACED_NETLIST = $(TOP_PLACED)/$(PLACED_STAGE)/gsd_top_without_scan.v

$(TOP_PLACED_NETLIST): $(call stage_db,gsd_top,$(PLACED_STAGE)).odb $(call content,tools/write_netlist.tcl)
	mkdir -p $(@D)
	ODB=$< NETLIST=$(@D)/gsd_top.v NETLIST_WITHOUT_SCAN=$@ $(PNR) tools/write_netlist.tcl \
		> $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(TOP_PLACED)/reference.v: $(RTL_FILES) $(EQUIV_LIBS)
	mkdir -p $(@D)
	$(GATESYN) -e "read_liberty $(EQUIV_LIBS)" \
		"read_rtl -top gsd_top -blackbox gsd_partition $(RTL_FILES)" \
		"remove_ports scan_out" \
		"write_reference -findings $(@D)/reference.findings $@" > $(@D)/reference.log 2>&1 \
		|| { tail -20 $(@D)/reference.log; exit 1; }

equiv-top-placed: $(TOP_PLACED_NETLIST) $(TOP_PLACED)/reference.v $(TOP_SYN)/gsd_top.v $(EQUIV_SCRIPTS)
	$(EQUIV_RUN) $(EQUIV_DIR)/top_placed gsd_top $(TOP_PLACED)/reference.v $< $(TOP_SYN)/hints \
		"clock: ['clk', 'ring_clk']" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}"

# the placed job must find one gate swapped for another
test-equiv-altered: $(PLACED_NETLIST) $(PLACED)/reference.v $(PARTITION_SYN)/gsd_partition.v $(EQUIV_SCRIPTS)
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $< > $(PLACED)/$(PLACED_STAGE)/gsd_partition_altered.v
	! cmp -s $< $(PLACED)/$(PLACED_STAGE)/gsd_partition_altered.v
	status=0; $(EQUIV_RUN) $(EQUIV_DIR)/partition_altered gsd_partition $(PLACED)/reference.v \
		$(PLACED)/$(PLACED_STAGE)/gsd_partition_altered.v $(PARTITION_SYN)/hints $(PLACED_KEYS) || status=$$?; \
	test $$status -eq 1
