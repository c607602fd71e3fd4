# Included by the top Makefile, which runs from the repository root and
# builds build/kit/allowed_cells.txt with flow/kit/make_kit.tcl.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

KIT_DIR ?= build/kit
SYN_DIR ?= build/syn
LANES ?= 2
RTL_FILES := $(sort $(wildcard rtl/*.v))

# place and route, simulation and equivalence
PNR = $(LAYPNR) -exit
SIMULATE = $(POPPY) sim
EQUIVALENCE = $(EQCHECK) --config

# synthesis
SYNTH = $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $(1) $(@D) $(2)
SYNTH_TOOLS = $(KIT_DIR)/allowed_cells.txt $(call content,flow/kit/removed_cells.txt) $(call content,tools/synth.tcl)

.PHONY: synth synth-partition synth-top

synth: synth-partition synth-top
synth-partition: $(SYN_DIR)/gsd_partition/gsd_partition.v
synth-top: $(SYN_DIR)/gsd_top/gsd_top.v

# both levels into folder $(1), from sources $(2); SYNTH_SOURCES in the
# environment names other sources than rtl/*.v
define synth_rules
$(1)/gsd_partition/gsd_partition.v: $(SYNTH_TOOLS) $(2) $(call content,constraints/gsd_partition.sdc)
	mkdir -p $$(@D)
	$$(call SYNTH,gsd_partition,LANES=$(LANES)) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	grep -A8 '^cells' $$(@D)/results.txt

# gsd_partition stays a black box here; its hardened views come from layout
$(1)/gsd_top/gsd_top.v: $(SYNTH_TOOLS) $(2) $(call content,constraints/gsd_top.sdc)
	mkdir -p $$(@D)
	$$(call SYNTH,gsd_top) > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	grep -A8 '^cells' $$(@D)/results.txt
endef
$(eval $(call synth_rules,$(SYN_DIR),$(call content,$(RTL_FILES))))
