# Included by the top Makefile, which runs from the repository root, after
# tools.mk (POPPY, KIT_DIR, SYN_DIR) and layout.mk (PNR_DIR).

DFT_DIR ?= build/dft
SCAN_STAGE ?= 9_detail_route

# Every run is four-state from an all-X start. Netlists use the kit's cell
# models with specify blocks off, so they run with zero delays.
SIMULATE_TB = $(POPPY) sim -nospecify --threads 4 --seed 1 --top tb -f
SIM_SETTINGS = SIMULATE="$(SIMULATE_TB)" DFT_DIR=$(DFT_DIR) KIT_DIR=$(KIT_DIR) SYN_DIR=$(SYN_DIR) \
	PNR_DIR=$(PNR_DIR) SCAN_STAGE=$(SCAN_STAGE)

# unknown control outputs after both resets
.PHONY: xcheck xcheck-rtl xcheck-partition-netlist xcheck-top-netlist
xcheck: xcheck-rtl xcheck-partition-netlist xcheck-top-netlist

xcheck-rtl: $(KIT_DIR)/allowed_cells.txt
	$(SIM_SETTINGS) scripts/xcheck.sh rtl

xcheck-partition-netlist: $(KIT_DIR)/allowed_cells.txt $(SYN_DIR)/gsd_partition/gsd_partition.v
	$(SIM_SETTINGS) scripts/xcheck.sh partition-netlist

xcheck-top-netlist: $(KIT_DIR)/allowed_cells.txt $(SYN_DIR)/gsd_partition/gsd_partition.v $(SYN_DIR)/gsd_top/gsd_top.v
	$(SIM_SETTINGS) scripts/xcheck.sh top-netlist

# shift through every chain of the stitched layouts; the layouts are not
# prerequisites, so that a check never starts a layout run
.PHONY: scan-shift scan-shift-partition scan-shift-top
scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition: $(KIT_DIR)/allowed_cells.txt
	$(SIM_SETTINGS) tclsh scripts/scan_shift.tcl gsd_partition

scan-shift-top: $(KIT_DIR)/allowed_cells.txt
	$(SIM_SETTINGS) tclsh scripts/scan_shift.tcl gsd_top
