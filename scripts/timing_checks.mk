TIMING_CHECKS_DIR := $(BUILD)/checks$(GRADE_SUFFIX)

# sign-off runs that give each level's layout, parasitics and supply currents
TILE_SIGNOFF ?= $(TILE_DIR)/so_full
CHIP_SIGNOFF ?= $(BUILD)/signoff/sca_chip$(GRADE_SUFFIX)

# corners
# The libraries are the ones that the sign-off command times with, so that a
# level alone reads as it does there. The kit's own copies are a revision
# later and read the tile 40 ps worse.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
FLAT_LIBS_slow = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib \
  $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
FLAT_LIBS_fast = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM)/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
FLAT_CORNERS := slow fast

# levels
TILE_MODES := func=constraints/sca_tile_func.sdc shift=constraints/sca_tile_shift.sdc
CHIP_MODES := func=constraints/sca_chip_func.sdc shift=constraints/sca_chip_shift.sdc \
  capture=constraints/sca_chip_capture.sdc
CHIP_TILES := u_tile0 u_tile1 u_tile2 u_tile3
FLAT_NETLISTS_tile = $(TILE_SIGNOFF)/layout/final.v
FLAT_NETLISTS_chip = $(CHIP_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v
# pad ring cells that carry no timing (bond pads, corners and I/O fill), and
# the cells whose nets are joined by abutment and carry no wire
FLAT_PHYSICAL := bondpad_70x70 sg13g2_Corner sg13g2_Filler*
FLAT_PAD_CELLS := sg13g2_IOPad* bondpad_70x70

# the core tree alone, in the mode that gives the host domain its own clock
CLOCK_MODE := func
CLOCK_NAME := clk

# $(1) corner, $(2) top, $(3) netlists, $(4) sign-off run of the top,
# $(5) instances of the tile, $(6) modes as NAME=SDC, $(7) reports
flat_env = env FLAT_CORNER=$(1) FLAT_TOP=$(2) FLAT_NETLISTS="$(3)" FLAT_LIBS="$(FLAT_LIBS_$(1))" \
  FLAT_SPEF=$(4)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
  FLAT_BLOCKS="$(foreach i,$(5),$(i)=$(TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef)" \
  FLAT_MODES="$(6)" FLAT_PHYSICAL="$(FLAT_PHYSICAL)" FLAT_PAD_CELLS="$(FLAT_PAD_CELLS)" FLAT_REPORTS=$(7) CLOCK_NAME=$(CLOCK_NAME)
flat_tile = $(call flat_env,$(1),sca_tile,$(FLAT_NETLISTS_tile),$(TILE_SIGNOFF),,$(2),$(3))
flat_chip = $(call flat_env,$(1),sca_chip,$(FLAT_NETLISTS_chip),$(CHIP_SIGNOFF),$(CHIP_TILES),$(2),$(3))

# current density
CURRENT_LEFS_tile = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
CURRENT_LEFS_chip = $(CURRENT_LEFS_tile) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
  $(PLATFORM)/lef/$(SRAM).lef $(TILE_LEF)
# The I/O supplies feed only the pads, whose own current sign-off's IR
# analysis leaves out, so it gives them no segment currents.
CURRENT_UNANALYSED_tile :=
CURRENT_UNANALYSED_chip := IOVDD IOVSS
# $(1) sign-off run, $(2) LEFs, $(3) report, $(4) nets without currents
CURRENT_DENSITY = python3 scripts/current_density.py --def $(1)/layout/final.def $(foreach l,$(2),--lef $(l)) \
  $(foreach f,$(wildcard $(1)/ir/*.current.csv),--current $(notdir $(f:.current.csv=))=$(f)) --report $(3) \
  $(foreach n,$(4),--unanalysed $(n))

TIMING_CHECK_TARGETS := flat-timing-tile flat-timing-chip clock-insertion-tile clock-insertion-chip \
  current-density-tile current-density-chip flat-timing-bad clock-insertion-bad current-density-bad timing-checks
.PHONY: $(TIMING_CHECK_TARGETS)
flat-timing-% clock-insertion-%: private THREADS = 2

# one session a corner, each with its own libraries
flat-timing-tile: $(addprefix flat-timing-tile-,$(FLAT_CORNERS))
flat-timing-chip: $(addprefix flat-timing-chip-,$(FLAT_CORNERS))
clock-insertion-tile: $(addprefix clock-insertion-tile-,$(FLAT_CORNERS))
clock-insertion-chip: $(addprefix clock-insertion-chip-,$(FLAT_CORNERS))

flat-timing-tile-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_tile,$*,$(TILE_MODES),$(TIMING_CHECKS_DIR)/flat_tile) $(PNR) scripts/flat_timing.tcl 2>&1 \
	  | tee $(TIMING_CHECKS_DIR)/$@.log

flat-timing-chip-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_chip,$*,$(CHIP_MODES),$(TIMING_CHECKS_DIR)/flat_chip) $(PNR) scripts/flat_timing.tcl 2>&1 \
	  | tee $(TIMING_CHECKS_DIR)/$@.log

clock-insertion-tile-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_tile,$*,$(filter $(CLOCK_MODE)=%,$(TILE_MODES)),$(TIMING_CHECKS_DIR)/clock_tile) \
	  $(PNR) scripts/clock_insertion.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log

clock-insertion-chip-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_chip,$*,$(filter $(CLOCK_MODE)=%,$(CHIP_MODES)),$(TIMING_CHECKS_DIR)/clock_chip) \
	  $(PNR) scripts/clock_insertion.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log

current-density-tile:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call CURRENT_DENSITY,$(TILE_SIGNOFF),$(CURRENT_LEFS_tile),$(TIMING_CHECKS_DIR)/current_tile.rpt) \
	  | tee $(TIMING_CHECKS_DIR)/$@.log

current-density-chip:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call CURRENT_DENSITY,$(CHIP_SIGNOFF),$(CURRENT_LEFS_chip),$(TIMING_CHECKS_DIR)/current_chip.rpt,$(CURRENT_UNANALYSED_chip)) \
	  | tee $(TIMING_CHECKS_DIR)/$@.log

# The bad cases run on the tile. Each must fail, and on the counts that its
# input breaks.
flat-timing-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@if $(call flat_tile,slow,func=tests/cases/flat_timing_bad.sdc,$(TIMING_CHECKS_DIR)/flat_bad) \
	  $(PNR) scripts/flat_timing.tcl > $(TIMING_CHECKS_DIR)/$@.log 2>&1; then \
	  echo "$@: flat timing passed a failing tile"; exit 1; fi
	@for check in setup hold; do grep -q "^FIGURE flat_$${check}_func_slow_ns -" $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: no negative $$check slack, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }; done
	@echo "$@: failed as it must"

clock-insertion-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@if $(call flat_tile,slow,func=tests/cases/clock_insertion_bad.sdc,$(TIMING_CHECKS_DIR)/clock_bad) \
	  $(PNR) scripts/clock_insertion.tcl > $(TIMING_CHECKS_DIR)/$@.log 2>&1; then \
	  echo "$@: the check passed a late and skewed tree"; exit 1; fi
	@for miss in '[0-9.]* ns is over' 'skew'; do grep -q "^clock insertion: FAIL, $$miss" $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: no failure on '$$miss', see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }; done
	@echo "$@: failed as it must"

current-density-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@status=0; python3 scripts/current_density.py --def tests/cases/current_density_bad.def \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --current VDD=tests/cases/current_density_bad.csv \
	  > $(TIMING_CHECKS_DIR)/$@.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$@: status $$status, not a failed check"; cat $(TIMING_CHECKS_DIR)/$@.log; exit 1; fi
	@grep -q '^current density: FAIL, 2 segments' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^over .* VDD Metal1 ([^)]*) to Metal1 ' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^over .* VDD Metal1 ([^)]*) to Metal2 ' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: not the rail and the via over their limits, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@echo "$@: failed as it must"

timing-checks: flat-timing-tile clock-insertion-tile current-density-tile flat-timing-chip clock-insertion-chip \
  current-density-chip flat-timing-bad clock-insertion-bad current-density-bad
