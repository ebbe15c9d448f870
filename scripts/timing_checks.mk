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

# The chip ties each tile's tile_id to its number, so the tile is timed free
# and with each number (contexts of flat_design.tcl); the flat chip has its
# own ties.
FLAT_CONTEXTS_sca_tile := id0=tile_id[0]:0,tile_id[1]:0 id1=tile_id[0]:1,tile_id[1]:0 \
  id2=tile_id[0]:0,tile_id[1]:1 id3=tile_id[0]:1,tile_id[1]:1
FLAT_CONTEXTS_sca_chip :=

# $(1) corner, $(2) top, $(3) netlists, $(4) sign-off run of the top,
# $(5) instances of the tile, $(6) modes as NAME=SDC, $(7) reports,
# $(8) further libraries
flat_env = env FLAT_CORNER=$(1) FLAT_TOP=$(2) FLAT_NETLISTS="$(3)" FLAT_LIBS="$(strip $(FLAT_LIBS_$(1)) $(8))" \
  FLAT_SPEF=$(4)/parasitics/$(SIGNOFF_CORNER_$(1)).spef \
  FLAT_BLOCKS="$(foreach i,$(5),$(i)=$(TILE_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(1)).spef)" \
  FLAT_MODES="$(6)" FLAT_CONTEXTS="$(FLAT_CONTEXTS_$(2))" FLAT_PHYSICAL="$(FLAT_PHYSICAL)" FLAT_PAD_CELLS="$(FLAT_PAD_CELLS)" FLAT_REPORTS=$(7) CLOCK_NAME=$(CLOCK_NAME)
flat_tile = $(call flat_env,$(1),sca_tile,$(FLAT_NETLISTS_tile),$(TILE_SIGNOFF),,$(2),$(3))
flat_chip = $(call flat_env,$(1),sca_chip,$(FLAT_NETLISTS_chip),$(CHIP_SIGNOFF),$(CHIP_TILES),$(2),$(3))
# the top alone, with the tile's timing views in place of its netlist
flat_top = $(call flat_env,$(1),sca_chip,$(CHIP_SIGNOFF)/layout/final.v,$(CHIP_SIGNOFF),,$(2),$(3), \
  $(TILE_DIR)/views/sca_tile_$(1).lib)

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

# I/O supplies
# The fast corner's 3.6 V and fastest edges give the most current of the
# three corners. The activity is the power check's, of its workload and idle
# windows, so power-ratio must have run first. At worst an output toggles
# once in every cycle of its clock, and the forwarded clock twice.
IO_SUPPLY_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef
IO_SUPPLY_LIB = $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
IO_SUPPLY_ACTIVITY = $(foreach run,workload idle,$(run)=$(CHECKS2_DIR)/power/$(run).saif)
IO_SUPPLY_WORST = host_out_clk=10.0:2 host_out_*=10.0:1 scan_out*=$(CORE_PERIOD):1
# $(1) DEF, $(2) activity as CASE=SAIF
IO_SUPPLY = python3 scripts/io_supply.py --def $(1) $(foreach l,$(IO_SUPPLY_LEFS),--lef $(l)) --liberty $(IO_SUPPLY_LIB) \
  --sdc $(CHIP_SDC) $(foreach a,$(2),--activity $(a)) $(foreach w,$(IO_SUPPLY_WORST),--worst '$(w)')

# crosstalk bound
# FLAT_COUPLING=bound has flat_design.tcl ground every coupling capacitance
# twice on late paths and leave it out on early ones. Setup is judged at the
# slow corner and hold at the fast one, and each run states the other check
# of its corner without judging it. The glitch lists take the slow
# corner's SPEF, whose capacitance unit is the largest of the three.
XTALK_CASE_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# $(1) corner, $(2) reports, $(3) SPEF in place of the case's own
xtalk_case = env FLAT_CORNER=$(1) FLAT_TOP=crosstalk_case FLAT_NETLISTS=tests/cases/crosstalk_case.v \
  FLAT_LIBS=$(XTALK_CASE_LIB) FLAT_SPEF=$(or $(3),tests/cases/crosstalk_case.spef) \
  FLAT_MODES=func=tests/cases/crosstalk_case.sdc FLAT_REPORTS=$(2)
# the chip's host inputs, whose setup in func is listed port by port
XTALK_HOST = XTALK_HOST_INPUTS="host_in_data[*] host_in_valid host_in_credit" XTALK_HOST_CLOCK=host_in_clk
COUPLING_NETS = python3 scripts/coupling_nets.py --spef $(1)/parasitics/$(SIGNOFF_CORNER_slow).spef \
  $(foreach l,$(FLAT_LIBS_slow) $(3),--lib $(l)) --level $(2) --report $(TIMING_CHECKS_DIR)/coupling_$(2).rpt

TIMING_CHECK_TARGETS := flat-timing-tile flat-timing-chip clock-insertion-tile clock-insertion-chip \
  current-density-tile current-density-chip flat-timing-bad clock-insertion-bad current-density-bad timing-checks \
  crosstalk-small-case crosstalk-bound-tile crosstalk-bound-chip crosstalk-bound-bad
.PHONY: $(TIMING_CHECK_TARGETS)
flat-timing-% clock-insertion-% crosstalk-% flat-context-bad: private THREADS = 2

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

# release of rst_n at the seven reset_sync copies, a report of the layout
.PHONY: release-spread
release-spread: $(addprefix release-spread-,$(FLAT_CORNERS))
release-spread-%: private THREADS = 2

release-spread-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_chip,$*,$(filter func=%,$(CHIP_MODES)),$(TIMING_CHECKS_DIR)/release_spread) \
	  $(PNR) scripts/reset_spread.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log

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

.PHONY: io-supply io-supply-bad
io-supply:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call IO_SUPPLY,$(CHIP_DIR)/final/sca_chip.def,$(IO_SUPPLY_ACTIVITY)) | tee $(TIMING_CHECKS_DIR)/$@.log

# The bad case has a pad ring of its own: a filler missing on the east side,
# an output on the north side with no I/O supply pad there, and a clock
# toggling far faster than its period.
io-supply-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@status=0; $(call IO_SUPPLY,tests/cases/io_supply_bad.def,bad=tests/cases/io_supply_bad.saif) \
	  > $(TIMING_CHECKS_DIR)/$@.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$@: status $$status, not a failed check"; cat $(TIMING_CHECKS_DIR)/$@.log; exit 1; fi
	@grep -q '^miss ring open, east side: gap of 1.000 um' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^miss host_out_data\[0\] on the east side reaches no iovdd' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^miss scan_out\[0\] on the north side reaches no iovss' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^miss bad: host_out_clk toggles .* above the worst case' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^over .* average current of the iovdd ring on the east side' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: not the open ring, the unfed outputs and the ring over its limit, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@echo "$@: failed as it must"

# The small case holds what the bound rests on: factor 0, 1 and 2 ground
# that many times the coupling, and with -max and -min late paths, launch
# clock included, take the first and early paths the second. Its glitch
# list must hold its four coupled nets, the two clock nets among them
# flagged.
crosstalk-small-case:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@env CASE_LIBERTY=$(XTALK_CASE_LIB) $(PNR) tests/cases/crosstalk_case.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log
	@python3 scripts/coupling_nets.py --spef tests/cases/crosstalk_case.spef --lib $(XTALK_CASE_LIB) --level case \
	  --report $(TIMING_CHECKS_DIR)/coupling_case.rpt > $(TIMING_CHECKS_DIR)/$@-glitch.log
	@grep -qx 'FIGURE xtalk_glitch_nets_case 4' $(TIMING_CHECKS_DIR)/$@-glitch.log \
	  && grep -qx 'FIGURE xtalk_glitch_clock_case 2' $(TIMING_CHECKS_DIR)/$@-glitch.log \
	  && grep -qx 'FIGURE xtalk_glitch_flagged_case 2' $(TIMING_CHECKS_DIR)/$@-glitch.log \
	  || { echo "$@: not the four nets and two clocks of the case, see $(TIMING_CHECKS_DIR)/$@-glitch.log"; exit 1; }
	@echo "$@: glitch list of the case as expected"

# Every part runs even when another fails, so that a failing bound still
# gives all its figures.
XTALK_PARTS_tile = crosstalk-small-case $(addprefix crosstalk-bound-tile-,$(FLAT_CORNERS)) crosstalk-skew-tile \
  crosstalk-glitch-tile
XTALK_PARTS_chip = crosstalk-small-case $(addprefix crosstalk-bound-top-,$(FLAT_CORNERS)) \
  $(addprefix crosstalk-bound-flat-,$(FLAT_CORNERS)) crosstalk-skew-chip crosstalk-glitch-chip

crosstalk-bound-tile crosstalk-bound-chip: crosstalk-bound-%:
	@$(MAKE) --no-print-directory -k $(XTALK_PARTS_$*)

crosstalk-bound-tile-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_tile,$*,$(TILE_MODES),$(TIMING_CHECKS_DIR)/xtalk_tile) FLAT_COUPLING=bound \
	  $(PNR) scripts/crosstalk_bound.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log

crosstalk-bound-top-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_top,$*,$(CHIP_MODES),$(TIMING_CHECKS_DIR)/xtalk_top) FLAT_COUPLING=bound $(XTALK_HOST) \
	  $(PNR) scripts/crosstalk_bound.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log

crosstalk-bound-flat-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_chip,$*,$(CHIP_MODES),$(TIMING_CHECKS_DIR)/xtalk_chip) FLAT_COUPLING=bound $(XTALK_HOST) \
	  $(PNR) scripts/crosstalk_bound.tcl 2>&1 | tee $(TIMING_CHECKS_DIR)/$@.log

# The skew under the bound is stated, not judged: the clock insertion check
# runs on the bound's parasitics at the slow corner, and only a run that
# gives no skew fails. The coupling figures of the SPEF stay in its log, since
# the bound's run at the slow corner shows them.
crosstalk-skew-%:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call flat_$*,slow,$(filter $(CLOCK_MODE)=%,$($(call uppercase,$*)_MODES)),$(TIMING_CHECKS_DIR)/xtalk_clock_$*) \
	  FLAT_COUPLING=bound $(PNR) scripts/clock_insertion.tcl 2>&1 | sed 's/^FIGURE flat_clock_/FIGURE xtalk_clock_/' \
	  > $(TIMING_CHECKS_DIR)/$@.log || true
	@grep -E '^(clock insertion slow|FIGURE xtalk_clock_)' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: no skew, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }

crosstalk-glitch-tile:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call COUPLING_NETS,$(TILE_SIGNOFF),tile) --def $(TILE_SIGNOFF)/layout/final.def --lef $(TECH_LEF) \
	  | tee $(TIMING_CHECKS_DIR)/$@.log

crosstalk-glitch-chip:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call COUPLING_NETS,$(CHIP_SIGNOFF),chip,$(TILE_DIR)/views/sca_tile_slow.lib) \
	  --def $(CHIP_SIGNOFF)/layout/final.def --lef $(TECH_LEF) | tee $(TIMING_CHECKS_DIR)/$@.log

# The bad case has a reset net without a rule and a clock net whose rule
# keeps too little spacing on Metal2, both over half coupled, beside a clock
# net that is spaced. It must fail on those two and pass the third.
.PHONY: crosstalk-glitch-bad
crosstalk-glitch-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@status=0; python3 scripts/coupling_nets.py --spef tests/cases/glitch_case.spef --def tests/cases/glitch_case.def \
	  --lef $(TECH_LEF) --lib $(XTALK_CASE_LIB) --level glitch_case --report $(TIMING_CHECKS_DIR)/coupling_glitch_case.rpt \
	  > $(TIMING_CHECKS_DIR)/$@.log || status=$$?; \
	  [ $$status = 1 ] || { echo "$@: exit status $$status, not 1, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@grep -q '^coupling nets glitch_case: missed reset rst_local .* rule none,' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^coupling nets glitch_case: missed clock clk_b .* under 2x on Metal2,' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^coupling nets glitch_case: spaced clock clk_a ' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -qx 'FIGURE xtalk_glitch_missed_glitch_case 2' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: not the two unspaced nets of the case, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@echo "$@: failed as it must"

# The bad case is the small case at a period that it meets with its
# couplings counted once, and misses under the bound.
crosstalk-bound-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call xtalk_case,slow,$(TIMING_CHECKS_DIR)/xtalk_bad_nominal) $(PNR) scripts/flat_timing.tcl \
	  > $(TIMING_CHECKS_DIR)/$@-nominal.log 2>&1 || { echo "$@: the case fails without the bound"; exit 1; }
	@if $(call xtalk_case,slow,$(TIMING_CHECKS_DIR)/xtalk_bad) FLAT_COUPLING=bound $(PNR) scripts/crosstalk_bound.tcl \
	  > $(TIMING_CHECKS_DIR)/$@.log 2>&1; then echo "$@: the bound passed a failing case"; exit 1; fi
	@grep -q '^FIGURE xtalk_setup_func_slow_ns -' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: no negative setup slack, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@echo "$@: failed as it must"

# Contexts: the context case (tests/cases) meets its period free and misses
# it with two of its inputs held, which the check must find, and a context
# that names no port must stop the run.
CONTEXT_CASE_SPEF = $(TIMING_CHECKS_DIR)/context_case.spef
# $(1) contexts, $(2) reports
context_case = env FLAT_CORNER=slow FLAT_TOP=context_case FLAT_NETLISTS=tests/cases/context_case.v \
  FLAT_LIBS=$(XTALK_CASE_LIB) FLAT_SPEF=$(CONTEXT_CASE_SPEF) FLAT_MODES=func=tests/cases/context_case.sdc \
  FLAT_CONTEXTS="$(1)" FLAT_REPORTS=$(2)
.PHONY: flat-context-bad
flat-context-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@python3 tests/cases/context_case_spef.py > $(CONTEXT_CASE_SPEF)
	@$(call context_case,,$(TIMING_CHECKS_DIR)/context_free) $(PNR) scripts/flat_timing.tcl \
	  > $(TIMING_CHECKS_DIR)/$@-free.log 2>&1 || { echo "$@: the case fails free, see $(TIMING_CHECKS_DIR)/$@-free.log"; exit 1; }
	@if $(call context_case,held=sel_a:0$(comma)sel_b:0,$(TIMING_CHECKS_DIR)/context_held) $(PNR) scripts/flat_timing.tcl \
	  > $(TIMING_CHECKS_DIR)/$@.log 2>&1; then echo "$@: flat timing passed a context that fails"; exit 1; fi
	@grep -q '^FIGURE flat_setup_func_slow_ns 0' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -q '^FIGURE flat_setup_func_held_slow_ns -' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: not free met and held missed, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@if $(call context_case,held=sel_a:0$(comma)sel_none:0,$(TIMING_CHECKS_DIR)/context_none) $(PNR) scripts/flat_timing.tcl \
	  > $(TIMING_CHECKS_DIR)/$@-port.log 2>&1; then echo "$@: a context without its port ran"; exit 1; fi
	@grep -q '^flat: the context held names sel_none, which matches 0 ports' $(TIMING_CHECKS_DIR)/$@-port.log \
	  || { echo "$@: not stopped for the missing port, see $(TIMING_CHECKS_DIR)/$@-port.log"; exit 1; }
	@echo "$@: failed as it must"

# The bad case is the small case with every coupling grounded, which times
# without the bound and must stop the bound before any timing.
.PHONY: crosstalk-coupling-bad
crosstalk-coupling-bad:
	@mkdir -p $(TIMING_CHECKS_DIR)
	@$(call xtalk_case,slow,$(TIMING_CHECKS_DIR)/xtalk_grounded_nominal,tests/cases/crosstalk_grounded.spef) \
	  $(PNR) scripts/flat_timing.tcl > $(TIMING_CHECKS_DIR)/$@-nominal.log 2>&1 \
	  || { echo "$@: the grounded case fails without the bound, see $(TIMING_CHECKS_DIR)/$@-nominal.log"; exit 1; }
	@if $(call xtalk_case,slow,$(TIMING_CHECKS_DIR)/xtalk_grounded,tests/cases/crosstalk_grounded.spef) \
	  FLAT_COUPLING=bound $(PNR) scripts/crosstalk_bound.tcl > $(TIMING_CHECKS_DIR)/$@.log 2>&1; then \
	  echo "$@: the bound ran on a SPEF without coupling"; exit 1; fi
	@grep -q '^flat: FAIL, tests/cases/crosstalk_grounded.spef holds no coupling capacitance' $(TIMING_CHECKS_DIR)/$@.log \
	  && grep -qx 'FIGURE xtalk_couplings_crosstalk_case_slow 0' $(TIMING_CHECKS_DIR)/$@.log \
	  && ! grep -q '^FIGURE xtalk_setup_' $(TIMING_CHECKS_DIR)/$@.log \
	  || { echo "$@: not stopped for want of coupling, see $(TIMING_CHECKS_DIR)/$@.log"; exit 1; }
	@echo "$@: failed as it must"

timing-checks: flat-timing-tile clock-insertion-tile current-density-tile flat-timing-chip clock-insertion-chip \
  current-density-chip flat-timing-bad clock-insertion-bad current-density-bad
