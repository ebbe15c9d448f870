SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS := 6

# Speed grade: 140 MHz, the default, or 160 MHz. One RTL serves both. Each
# grade has its own sign-off configurations and build folders, so that both
# can stand side by side; the SDC takes the core period from CORE_PERIOD.
GRADE ?= 140
grade_suffix_140 :=
grade_suffix_160 := _160
core_period_140 := 7.142
core_period_160 := 6.25
CORE_PERIOD := $(core_period_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error GRADE must be 140 or 160)
endif
GRADE_SUFFIX := $(grade_suffix_$(GRADE))
export CORE_PERIOD
TILE_CONFIG := signoff/sca_tile$(GRADE_SUFFIX).toml
CHIP_CONFIG := signoff/sca_chip$(GRADE_SUFFIX).toml

# process kit
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELLS := $(KIT)/libs.ref/sg13g2_stdcell
# The platform's technology LEF is the one sign-off reads. The kit's copy
# names the TopVia rules differently and has another TopMetal1 pitch, so a
# layout made with it does not load there.
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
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
include tools/sim.mk
include tools/sim_netlist.mk
include flow/tile/tile.mk
-include flow/chip/chip.mk
include flow/eco.mk
include scripts/timing_checks.mk
include scripts/checks.mk
include scripts/sim_checks.mk
include scripts/handoff.mk
include scripts/mutant_proofs.mk
include scripts/fault_tests.mk
include scripts/sram_inputs.mk

.PHONY: help ci clean model-test docs bench-tile bench-chip early-chip signoff signoff-tile signoff-chip
help:
	@echo "targets: synth-tile tile-floorplan tile-place tile-cts tile-route tile-finish tile-abstract tile-views"
	@echo "         signoff-tile-layout ci-flow eq-tile early-tile ci clean"

# checks of every landing, each run on its own with a count at the end
CI_CHECKS := model-test docs bench-tile bench-chip ci-flow eq-tile early-tile \
  ci-chip early-chip reset-xcheck reset-xcheck-bad idle-clocks idle-clocks-bad gating-share gating-share-bad \
  current-density-bad io-supply-bad crosstalk-small-case crosstalk-bound-bad crosstalk-glitch-bad \
  crosstalk-coupling-bad flat-context-bad spares-list-bad lanes lanes-bad reset-spread reset-spread-bad \
  sram-inputs sram-inputs-bad \
  ci-flow@160 eq-tile@160 early-tile@160 ci-chip@160 early-chip@160 $(EXTRA_CI_CHECKS)

ci:
	scripts/run_checks.sh $(CI_CHECKS)

model-test:
	python3 -m pytest -q model/tests

docs:
	for file in README.rst doc/*.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning "$$file" /dev/null || exit 1; done

# sign-off of the sources alone, coverage included since the RTL freeze; its
# own out folders, since a run empties its folder
bench-tile:
	signoff run $(TILE_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/so_tile$(GRADE_SUFFIX)

bench-chip:
	signoff run $(CHIP_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/so_chip$(GRADE_SUFFIX)

# on the placed DEF, where the scan chains are stitched and every exception
# on the scan outputs has a path to match
early-chip: chip-place
	signoff run $(CHIP_CONFIG) --early $(CHIP_DIR)/place/sca_chip.def

# every level from a clean checkout to GDS, then the sign-off command at each
# level and the project's own checks; each runs even when another fails
SIGNOFF_CHECKS := signoff-tile signoff-chip check-floorplan flat-timing-chip clock-insertion-chip release-spread \
  current-density-tile current-density-chip crosstalk-bound-tile crosstalk-bound-chip scan-shift power-ratio \
  io-supply gating-share reset-xcheck-netlist flat-timing-bad clock-insertion-bad current-density-bad \
  crosstalk-bound-bad crosstalk-glitch-bad crosstalk-coupling-bad flat-context-bad io-supply-bad scan-shift-bad power-ratio-bad \
  reset-xcheck-bad gating-share-bad spares-list-bad sram-inputs sram-inputs-bad

# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) tile-finish tile-views tile-abstract tile-picture chip-gds chip-picture
	scripts/run_checks.sh $(SIGNOFF_CHECKS)

signoff-tile: tile-finish tile-views
	signoff run $(TILE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TILE_SIGNOFF)

signoff-chip: chip-gds
	signoff run $(CHIP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(CHIP_SIGNOFF)

clean:
	rm -rf $(TILE_DIR) $(CHIP_DIR)
