SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS := 6

# process kit
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELLS := $(KIT)/libs.ref/sg13g2_stdcell
TECH_LEF := $(CELLS)/lef/sg13g2_tech.lef
CELL_LEF := $(CELLS)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR := $(KIT)/libs.ref/sg13g2_sram
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LIB_SLOW := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
IO_DIR := $(KIT)/libs.ref/sg13g2_io
CELL_GDS := $(CELLS)/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PLATFORM)/sg13g2.map
RC_TCL := $(PLATFORM)/setRC.tcl
RCX_RULES := $(PLATFORM)/rcx_patterns.rules
SDC_HELPERS := /opt/signoff
export TECH_LEF CELL_LEF LIB_SLOW LIB_TYP LIB_FAST RC_TCL RCX_RULES

# Cells that synthesis must not pick: scan twins come in at the floorplan,
# clock gates only where the RTL places them, and the kit's stock list.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
  sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# files of a design description, in order
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

STAGE := flow/stage.sh
KLAYOUT := klayout -b

include tools/tools.mk
include flow/tile/tile.mk
-include flow/chip/chip.mk

.PHONY: help ci clean
help:
	@echo "targets: synth-tile tile-floorplan tile-place tile-cts tile-route tile-finish tile-abstract tile-views"
	@echo "         signoff-tile-layout ci-flow eq-tile early-tile ci clean"

ci: ci-flow eq-tile early-tile

clean:
	rm -rf $(BUILD)/sca_tile $(BUILD)/sca_chip
