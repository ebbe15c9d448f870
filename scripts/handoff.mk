HANDOFF_DIR ?= $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The tile's constraints are written out, and every view read back, in
# OpenROAD's own timer. At the first clean run the router's timer lacked
# sta::set_analysis_type_cmd, and the constraints it wrote named the slow
# corner's library in set_driving_cell, which the typical corner refused.
HANDOFF_TIMER := openroad -threads 1 -no_init -no_splash -exit

# sources: the final databases, the tile's views, sign-off's runs and the
# power check
TILE_SIGNOFF ?= $(TILE_DIR)/so_full
CHIP_SIGNOFF ?= $(BUILD)/signoff/sca_chip$(GRADE_SUFFIX)
CHIP_FINAL ?= $(CHIP_DIR)/final/sca_chip
HANDOFF_POWER_DIR ?= $(or $(CHECKS2_DIR),$(BUILD)/checks2)
HANDOFF_POWER_FILES ?= $(HANDOFF_POWER_DIR)/power_ratio.log $(HANDOFF_POWER_DIR)/power/power.log \
  $(wildcard $(HANDOFF_POWER_DIR)/power/breakdown.rst)

# corners, by sign-off's names and with the libraries that it times with
HANDOFF_CORNERS := slow typ fast
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
HANDOFF_LIBS_slow = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(PLATFORM)/lib/$(SRAM)_fast_1p32V_m55C.lib

# levels
HANDOFF_LEVELS := sca_tile sca_chip
HANDOFF_MODES_sca_tile := func shift
HANDOFF_MODES_sca_chip := func shift capture
handoff_final_sca_tile = $(TILE_FINAL)
handoff_final_sca_chip = $(CHIP_FINAL)
handoff_signoff_sca_tile = $(TILE_SIGNOFF)
handoff_signoff_sca_chip = $(CHIP_SIGNOFF)
handoff_spares_sca_tile = $(TILE_SPARES)
handoff_spares_sca_chip = $(CHIP_SPARES)
HANDOFF_LEFS_sca_tile = $(TECH_LEF) $(CELL_LEF)
HANDOFF_LEFS_sca_chip = $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
  $(SRAM_LEF) $(HANDOFF_DIR)/lef/sca_tile.lef
handoff_libs_sca_tile = $(HANDOFF_LIBS_$(1))
handoff_libs_sca_chip = $(HANDOFF_LIBS_$(1)) $(HANDOFF_DIR)/lib/sca_tile_$(1).lib

# pads: the bond pad, its opening in the passivation and the metal under it
HANDOFF_BONDPAD := bondpad_70x70
HANDOFF_BONDPAD_GDS := $(PLATFORM)/gds/$(HANDOFF_BONDPAD).gds
HANDOFF_OPENING_LAYER := 9/0
HANDOFF_PAD_LAYER := TopMetal2
HANDOFF_PAD_CELLS := sg13g2_IOPad* $(HANDOFF_BONDPAD)
HANDOFF_PHYSICAL_CELLS := $(HANDOFF_BONDPAD) sg13g2_Filler* sg13g2_Corner

# Largest slack difference to sign-off's own run. The tile's port budgets
# name one reference register for all three corners, where sign-off picks
# one at each, and that moved endpoints by up to 2 ps.
HANDOFF_SLACK_TOLERANCE := 0.005
# The chip's model against flat timing, port by port: without the credit of
# the common clock path, which a model carries only as far as its ports, the
# two agree within rounding either way; with it, the model may lose that
# credit and gain nothing beyond rounding.
HANDOFF_MODEL_TOLERANCE := 0.015
# Ports whose paths are bounded by set_max_delay -ignore_clock_latency. A
# model holds their clock latency inside its checks, so these are listed but
# not compared.
HANDOFF_MODEL_UNCOMPARED := max:rst_n max:host_rst_n max:scan_in*

HANDOFF_FILES := \
  $(HANDOFF_DIR)/gds/sca_tile.gds $(HANDOFF_DIR)/gds/sca_chip.gds \
  $(HANDOFF_DIR)/lef/sca_tile.lef $(HANDOFF_DIR)/lef/sca_chip.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/verilog/$(level).v $(HANDOFF_DIR)/spares/$(level).csv \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(level)_$(corner).lib $(HANDOFF_DIR)/spef/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES_$(level)),$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc)) \
  $(foreach file,$(HANDOFF_POWER_FILES),$(HANDOFF_DIR)/power/$(notdir $(file)))
HANDOFF_PAD_LIST ?= $(HANDOFF_DIR)/pad_list.csv

HANDOFF_CHECKS := \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/layout_$(level).ok $(HANDOFF_WORK)/equiv_$(level).ok \
    $(HANDOFF_WORK)/spares_$(level).ok \
    $(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(level)_$(mode)_$(corner).ok))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_sca_chip_$(corner).ok) \
  $(HANDOFF_WORK)/signoff_sca_tile.ok $(HANDOFF_WORK)/signoff_sca_chip.ok

.PHONY: handoff handoff-views handoff-checks handoff-bad
handoff handoff-views handoff-checks handoff-bad: private THREADS = 3

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/readback.txt
	@echo "handoff: $(HANDOFF_DIR), $(words $(HANDOFF_FILES) $(HANDOFF_PAD_LIST)) files, read back in $(words $(HANDOFF_CHECKS)) checks"

handoff-views: $(HANDOFF_FILES) $(HANDOFF_PAD_LIST)

handoff-checks: $(HANDOFF_CHECKS)

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_CHECKS)
	cat $^ > $@

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_PAD_LIST) $(HANDOFF_DIR)/readback.txt scripts/handoff/manifest.py
	python3 scripts/handoff/manifest.py --root $(HANDOFF_DIR) --out $@ \
	  $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_FILES) $(HANDOFF_PAD_LIST) $(HANDOFF_DIR)/readback.txt)

# copies
define handoff_copy
$(1): $(2)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_DIR)/gds/sca_tile.gds,$(TILE_FINAL).gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/gds/sca_chip.gds,$(CHIP_FINAL).gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/lef/sca_tile.lef,$(TILE_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/lib/sca_tile_$(corner).lib,$(TILE_DIR)/views/sca_tile_$(corner).lib)))
$(foreach file,$(HANDOFF_POWER_FILES),$(eval $(call handoff_copy,$(HANDOFF_DIR)/power/$(notdir $(file)),$(file))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/spares/$(level).csv,$(handoff_spares_$(level)))))

# netlists, written again from the final databases; where the flow's own
# netlist is there too, the two must be equal
define handoff_netlist
$(HANDOFF_DIR)/verilog/$(1).v: scripts/handoff/netlist.tcl $(handoff_final_$(1)).odb
	@mkdir -p $$(dir $$@) $(HANDOFF_WORK)
	env HANDOFF_DB=$(handoff_final_$(1)).odb HANDOFF_NETLIST=$$@.part $(PNR) $$< > $(HANDOFF_WORK)/netlist_$(1).log 2>&1
	if [ -f $(handoff_final_$(1)).v ]; then cmp $$@.part $(handoff_final_$(1)).v; fi
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# The chip's abstract has a pin for each port, with a rectangle at each
# opening of the bond pads that the port's net reaches.
$(HANDOFF_DIR)/lef/sca_chip.lef: scripts/handoff/chip_lef.tcl scripts/handoff/bond_opening.py $(CHIP_FINAL).odb \
  $(HANDOFF_BONDPAD_GDS)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	opening=$$($(HANDOFF_PYTHON) scripts/handoff/bond_opening.py --gds $(HANDOFF_BONDPAD_GDS) --cell $(HANDOFF_BONDPAD) \
	  --layer $(HANDOFF_OPENING_LAYER)); \
	env HANDOFF_DB=$(CHIP_FINAL).odb HANDOFF_BONDPAD=$(HANDOFF_BONDPAD) HANDOFF_OPENING="$$opening" \
	  HANDOFF_PAD_LAYER=$(HANDOFF_PAD_LAYER) HANDOFF_LEF=$@.part $(PNR) scripts/handoff/chip_lef.tcl \
	  > $(HANDOFF_WORK)/lef_sca_chip.log 2>&1 || { tail -5 $(HANDOFF_WORK)/lef_sca_chip.log; exit 1; }
	@grep '^chip abstract:' $(HANDOFF_WORK)/lef_sca_chip.log
	mv $@.part $@

# Parasitics are sign-off's own, copied from its runs once their report
# shows the same layout and views as the final files.
$(HANDOFF_WORK)/signoff_sca_tile.ok: $(TILE_SIGNOFF)/report.json $(TILE_FINAL).def scripts/handoff/signoff_match.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff/signoff_match.py --report $< --file $(TILE_FINAL).def > $@.part
	mv $@.part $@

$(HANDOFF_WORK)/signoff_sca_chip.ok: $(CHIP_SIGNOFF)/report.json $(CHIP_FINAL).def $(TILE_LEF) \
  $(HANDOFF_CORNERS:%=$(TILE_DIR)/views/sca_tile_%.lib) scripts/handoff/signoff_match.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff/signoff_match.py --report $< $(addprefix --file ,$(filter-out $< %.py,$^)) > $@.part
	mv $@.part $@

define handoff_spef
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(handoff_signoff_$(1))/parasitics/$(handoff_corner_$(2)).spef $(HANDOFF_WORK)/signoff_$(1).ok
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Constraints. The tile's port budgets count from the mean clock arrival,
# which sign-off's helper measures on the layout: they are read with all
# three corners' parasitics and written out as plain numbers. The chip's
# constraints source nothing and are copied, with the grade's core period
# written in as a number where the file would take it from the environment.
$(HANDOFF_DIR)/sdc/sca_tile_%.sdc: constraints/sca_tile_%.sdc scripts/handoff/expand_sdc.tcl $(HANDOFF_DIR)/verilog/sca_tile.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/sca_tile_%.spef)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	env HANDOFF_TOP=sca_tile HANDOFF_NETLIST=$(HANDOFF_DIR)/verilog/sca_tile.v HANDOFF_LEFS="$(HANDOFF_LEFS_sca_tile)" \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))" \
	  HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/spef/sca_tile_$(corner).spef) HANDOFF_SDC=$< HANDOFF_OUT=$@.part \
	  $(HANDOFF_TIMER) scripts/handoff/expand_sdc.tcl > $(HANDOFF_WORK)/sdc_sca_tile_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/sdc_sca_tile_$*.log; exit 1; }
	@if $(PNR_UNMATCHED) $(HANDOFF_WORK)/sdc_sca_tile_$*.log; then echo "$@: a constraint names nothing"; exit 1; fi
	mv $@.part $@

$(HANDOFF_DIR)/sdc/sca_chip_%.sdc: constraints/sca_chip_%.sdc
	@mkdir -p $(dir $@)
	@if grep -nE '^\s*(source|read_sdc|include)\b' $<; then echo "$@: $< reads other files"; exit 1; fi
	sed -e '/^# 7\.142 ns, or the speed grade/c\\# core clock period of this grade' \
	  -e 's/^set core_period 7\.142$$/set core_period $(CORE_PERIOD)/' \
	  -e '/^if {\[info exists ::env(CORE_PERIOD)\]} {$$/,/^}$$/d' $< > $@.part
	@if grep -n 'CORE_PERIOD' $@.part; then echo "$@: the core period still comes from the environment"; exit 1; fi
	mv $@.part $@

# The chip's timing model, one session a corner, from the hand-off's own
# netlist, parasitics and tile views.
$(HANDOFF_DIR)/lib/sca_chip_%.lib: scripts/handoff/chip_model.tcl $(CHIP_SDC) $(HANDOFF_DIR)/verilog/sca_chip.v \
  $(HANDOFF_DIR)/spef/sca_chip_%.spef $(HANDOFF_DIR)/lib/sca_tile_%.lib $(HANDOFF_DIR)/lef/sca_tile.lef
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	env HANDOFF_TOP=sca_chip HANDOFF_NETLIST=$(HANDOFF_DIR)/verilog/sca_chip.v HANDOFF_LEFS="$(HANDOFF_LEFS_sca_chip)" \
	  HANDOFF_LIBS="$(call handoff_libs_sca_chip,$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/spef/sca_chip_$*.spef \
	  HANDOFF_SDC=$(CHIP_SDC) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_sca_chip_$*.sdc HANDOFF_MODEL=$@.part \
	  HANDOFF_MODEL_NAME=sca_chip_$* $(PNR) $< > $(HANDOFF_WORK)/model_sca_chip_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_sca_chip_$*.log; exit 1; }
	mv $@.part $@

# pad list
$(HANDOFF_PAD_LIST): scripts/pad_list.py $(CHIP_FINAL).def
	@mkdir -p $(dir $@)
	python3 scripts/pad_list.py --def $(CHIP_FINAL).def --out $@

# read back: abstracts against the layouts
$(HANDOFF_WORK)/layout_sca_tile.ok: $(HANDOFF_DIR)/lef/sca_tile.lef $(HANDOFF_DIR)/gds/sca_tile.gds
$(HANDOFF_WORK)/layout_sca_chip.ok: $(HANDOFF_DIR)/lef/sca_chip.lef $(HANDOFF_DIR)/gds/sca_chip.gds
$(HANDOFF_WORK)/layout_sca_chip.ok: HANDOFF_LAYOUT_ARGS = --opening $(HANDOFF_PAD_LAYER)=$(HANDOFF_OPENING_LAYER)
$(HANDOFF_WORK)/layout_%.ok: scripts/handoff/layout_check.py
	@mkdir -p $(dir $@)
	$(HANDOFF_PYTHON) scripts/handoff/layout_check.py --lef $(HANDOFF_DIR)/lef/$*.lef --gds $(HANDOFF_DIR)/gds/$*.gds \
	  --macro $* --layers $(LAYER_MAP) $(HANDOFF_LAYOUT_ARGS) > $(HANDOFF_WORK)/layout_$*.log \
	  || { cat $(HANDOFF_WORK)/layout_$*.log; exit 1; }
	@echo "layout $*: $$(grep -c '' $(HANDOFF_DIR)/lef/$*.lef) LEF lines, $$(sed -n 's/^pins: //p' $(HANDOFF_WORK)/layout_$*.log), outline equal" > $@

# read back: the spare lists against the final layouts
handoff_spare_check = python3 scripts/handoff/spare_check.py --def $(handoff_final_$(1)).def --list $(2) --lef $(CELL_LEF) --name $(1)

define handoff_spare_rule
$(HANDOFF_WORK)/spares_$(1).ok: $(HANDOFF_DIR)/spares/$(1).csv $(handoff_final_$(1)).def scripts/handoff/spare_check.py
	@mkdir -p $$(dir $$@)
	$$(call handoff_spare_check,$(1),$$<) > $$@.part || { cat $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spare_rule,$(level))))

# read back: netlist, parasitics, constraints and the tile's views in the
# timer, endpoint by endpoint against sign-off's run of the same mode and
# corner; $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) output,
# $(6) parasitics in place of the hand-off's
handoff_timing = env HANDOFF_TOP=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/verilog/$(1).v HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
  HANDOFF_LIBS="$(call handoff_libs_$(1),$(3))" HANDOFF_SPEF=$(or $(6),$(HANDOFF_DIR)/spef/$(1)_$(3).spef) HANDOFF_SDC=$(4) \
  HANDOFF_PAD_CELLS="$(HANDOFF_PAD_CELLS)" HANDOFF_OUT=$(5).tsv $(HANDOFF_TIMER) scripts/handoff/timing_check.tcl > $(5).log 2>&1 \
  || { tail -5 $(5).log; exit 1; }; \
  if $(PNR_UNMATCHED) $(5).log; then echo "$(5): a constraint names nothing"; exit 1; fi; \
  python3 scripts/handoff/timing_compare.py --name $(1)_$(2)_$(3) --tolerance $(HANDOFF_SLACK_TOLERANCE) \
    --signoff $(handoff_signoff_$(1))/timing/$(2)/$(handoff_corner_$(3))/sta.tsv --handoff $(5).tsv > $(5).compare \
  || { cat $(5).compare; exit 1; }

define handoff_timing_rule
$(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).ok: scripts/handoff/timing_check.tcl scripts/handoff/timing_compare.py \
  $(HANDOFF_DIR)/verilog/$(1).v $(HANDOFF_DIR)/spef/$(1)_$(3).spef $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc \
  $(if $(filter sca_chip,$(1)),$(HANDOFF_DIR)/lib/sca_tile_$(3).lib $(HANDOFF_DIR)/lef/sca_tile.lef)
	@mkdir -p $$(dir $$@)
	@$$(call handoff_timing,$(1),$(2),$(3),$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc,$(HANDOFF_WORK)/timing_$(1)_$(2)_$(3))
	@head -1 $(HANDOFF_WORK)/timing_$(1)_$(2)_$(3).compare | sed 's/^/timing /' > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing_rule,$(level),$(mode),$(corner))))))

# read back: the chip's model in a board of one chip, with the functional
# constraints, port by port against the flat timing of the same corner
handoff_model = python3 scripts/handoff/board.py --netlist $(HANDOFF_DIR)/verilog/sca_chip.v --top sca_chip \
  --out $(3)_board.v && \
  env HANDOFF_TOP=board HANDOFF_NETLIST=$(3)_board.v \
  HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEF) $(HANDOFF_DIR)/lef/sca_chip.lef" HANDOFF_LIBS="$(word 1,$(HANDOFF_LIBS_$(2))) $(1)" \
  HANDOFF_SPEF= HANDOFF_SDC=$(HANDOFF_DIR)/sdc/sca_chip_func.sdc HANDOFF_PAD_CELLS= HANDOFF_OUT=$(3).tsv \
  $(HANDOFF_TIMER) scripts/handoff/timing_check.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }; \
  if $(PNR_UNMATCHED) $(3).log; then echo "$(3): a constraint names nothing"; exit 1; fi; \
  python3 scripts/handoff/model_compare.py --name sca_chip_$(2) --flat $(HANDOFF_WORK)/timing_sca_chip_func_$(2).tsv \
    --model $(3).tsv --tolerance $(HANDOFF_MODEL_TOLERANCE) \
    $(addprefix --uncompared ,$(HANDOFF_MODEL_UNCOMPARED)) > $(3).compare || { cat $(3).compare; exit 1; }

$(HANDOFF_WORK)/model_sca_chip_%.ok: $(HANDOFF_DIR)/lib/sca_chip_%.lib $(HANDOFF_WORK)/timing_sca_chip_func_%.ok \
  $(HANDOFF_DIR)/lef/sca_chip.lef $(HANDOFF_DIR)/sdc/sca_chip_func.sdc scripts/handoff/board.py scripts/handoff/model_compare.py
	@$(call handoff_model,$<,$*,$(HANDOFF_WORK)/model_check_$*)
	@head -1 $(HANDOFF_WORK)/model_check_$*.compare | sed 's/^/model /' > $@

# Read back: the netlists by the equivalence checker, each on a copy. The
# tile's copy loses its scan output, as in the flow's own check. The chip's
# keeps its ports and drops the cells without logic. Its chains are taken off
# as far as the tiles, which are boxes there: each tile's scan input is joined
# to its chain's input pad again and the scan output pads are driven low, as
# in the RTL. The scan flops' enables are tied low, since the pad cell in front
# of them is a box that a held scan_en port does not pass.
HANDOFF_EQUIV_DIR := $(shell realpath -m $(HANDOFF_WORK))
HANDOFF_CHAINS := 0 1 2 3
HANDOFF_FUNCTIONAL_sca_tile := --remove-port scan_out
HANDOFF_FUNCTIONAL_sca_chip := $(foreach cell,$(HANDOFF_PHYSICAL_CELLS),--drop-cell '$(cell)') --port-cell 'sg13g2_IOPad*' \
  $(foreach chain,$(HANDOFF_CHAINS),--rejoin u_tile$(chain).scan_in=scan_in[$(chain)] --rejoin "scan_out[$(chain)]=1'b0") \
  --tie "sg13g2_sdf*.SCE=1'b0"

$(HANDOFF_WORK)/%_functional.v: $(HANDOFF_DIR)/verilog/%.v scripts/handoff/functional.py
	@mkdir -p $(dir $@)
	python3 scripts/handoff/functional.py --netlist $< --top $* --out $@ $(HANDOFF_FUNCTIONAL_$*)

$(HANDOFF_WORK)/equiv_sca_tile.ok: $(HANDOFF_WORK)/sca_tile_functional.v $(TILE_RTL)
	@date +%s > $@.start
	$(call EQUIV,$(HANDOFF_EQUIV_DIR)/equiv_sca_tile,sca_tile,$(TILE_RTL),$(TILE_PARAMS),$<,$(TILE_STAGES),$(LIB_SLOW),scan_out,scan_en=0)
	@echo "equivalence sca_tile: $$(grep -o 'Verdict: [A-Z-]*' $(HANDOFF_WORK)/equiv_sca_tile/$(EQUIV_LOG)) in $$(( $$(date +%s) - $$(cat $@.start) )) s" > $@

# The tile is a box of the reference too; the host clock is the second clock.
$(HANDOFF_WORK)/equiv_sca_chip.ok: $(HANDOFF_WORK)/sca_chip_functional.v $(CHIP_SYNTH_RTL)
	@date +%s > $@.start
	$(call EQUIV,$(HANDOFF_EQUIV_DIR)/equiv_sca_chip,sca_chip,$(CHIP_SYNTH_RTL),,$<,$(CHIP_STAGES),$(LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIB_SLOW),,scan_en=0,sca_tile,clk host_in_clk)
	@echo "equivalence sca_chip: $$(grep -o 'Verdict: [A-Z-]*' $(HANDOFF_WORK)/equiv_sca_chip/$(EQUIV_LOG)) in $$(( $$(date +%s) - $$(cat $@.start) )) s" > $@

# Each read-back must fail on a bad input: a pin of the chip's abstract moved
# off its bond pad, a line taken out of the tile's constraints, a port name
# that matches nothing, a net taken out of the chip's parasitics, a pin taken
# out of the chip's model, one port path of the model's timing 50 ps slower, a gate changed in the tile's netlist, a layout
# that sign-off did not read and a spare moved in the chip's list.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_MAKEFILES ?= $(firstword $(MAKEFILE_LIST))
handoff_expect_fail = if ( $(1) ) > $(HANDOFF_BAD)/$(2).out 2>&1; then echo "handoff-bad: $(2) passed"; exit 1; fi; \
  grep -q $(3) $(HANDOFF_BAD)/$(2).out || { echo "handoff-bad: $(2) failed otherwise:"; tail -5 $(HANDOFF_BAD)/$(2).out; exit 1; }; \
  echo "handoff-bad: $(2) failed as it must"

handoff-bad: $(HANDOFF_FILES) $(HANDOFF_WORK)/sca_tile_functional.v $(HANDOFF_WORK)/timing_sca_chip_func_slow.ok \
  $(HANDOFF_WORK)/model_sca_chip_slow.ok
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/lef $(HANDOFF_BAD)/gds
	@awk '/^  PIN clk$$/ { moved = 1 } moved && /^ *RECT / && !done { $$2 += 100; $$4 += 100; done = 1 } { print }' \
	  $(HANDOFF_DIR)/lef/sca_chip.lef > $(HANDOFF_BAD)/lef/sca_chip.lef
	@ln -s $(abspath $(HANDOFF_DIR)/gds/sca_chip.gds) $(HANDOFF_BAD)/gds/sca_chip.gds
	@$(call handoff_expect_fail,$(HANDOFF_PYTHON) scripts/handoff/layout_check.py --lef $(HANDOFF_BAD)/lef/sca_chip.lef \
	  --gds $(HANDOFF_BAD)/gds/sca_chip.gds --macro sca_chip --layers $(LAYER_MAP) \
	  --opening $(HANDOFF_PAD_LAYER)=$(HANDOFF_OPENING_LAYER),layout,'^pin clk: .* uncovered')
	@grep -v '^set_clock_uncertainty -setup' $(HANDOFF_DIR)/sdc/sca_tile_func.sdc > $(HANDOFF_BAD)/sca_tile_func.sdc
	@$(call handoff_expect_fail,$(call handoff_timing,sca_tile,func,slow,$(HANDOFF_BAD)/sca_tile_func.sdc,$(HANDOFF_BAD)/timing_sdc),timing_sdc,'slack differs by')
	@sed 's/ host_in_valid / host_in_vali /' $(HANDOFF_DIR)/sdc/sca_chip_func.sdc > $(HANDOFF_BAD)/sca_chip_func.sdc
	@$(call handoff_expect_fail,$(call handoff_timing,sca_chip,func,slow,$(HANDOFF_BAD)/sca_chip_func.sdc,$(HANDOFF_BAD)/timing_name),timing_name,'a constraint names nothing')
	@awk '/^\*D_NET / { dropping = ++count == 100 } !dropping { print } /^\*END/ { dropping = 0 }' \
	  $(HANDOFF_DIR)/spef/sca_chip_slow.spef > $(HANDOFF_BAD)/sca_chip_slow.spef
	@$(call handoff_expect_fail,$(call handoff_timing,sca_chip,func,slow,$(HANDOFF_DIR)/sdc/sca_chip_func.sdc,$(HANDOFF_BAD)/timing_spef,$(HANDOFF_BAD)/sca_chip_slow.spef),timing_spef,'driver without parasitics')
	@awk '/^    pin\("host_in_valid"\)/ { skip = 1 } !skip { print } skip && /^    }/ { skip = 0 }' \
	  $(HANDOFF_DIR)/lib/sca_chip_slow.lib > $(HANDOFF_BAD)/sca_chip_slow.lib
	@$(call handoff_expect_fail,$(call handoff_model,$(HANDOFF_BAD)/sca_chip_slow.lib,slow,$(HANDOFF_BAD)/model),model,'host_in_valid')
	@awk -F'\t' -v OFS='\t' '($$1 == "port" || $$1 == "port_plain") && $$2 == "max" && $$3 == "host_out_data[0]" \
	  { $$4 = sprintf("%.6f", $$4 - 0.05); shifted++ } { print } END { if (shifted != 2) exit 1 }' \
	  $(HANDOFF_WORK)/model_check_slow.tsv > $(HANDOFF_BAD)/model_slower.tsv
	@$(call handoff_expect_fail,python3 scripts/handoff/model_compare.py --name sca_chip_slow --flat $(HANDOFF_WORK)/timing_sca_chip_func_slow.tsv \
	  --model $(HANDOFF_BAD)/model_slower.tsv --tolerance $(HANDOFF_MODEL_TOLERANCE) $(addprefix --uncompared ,$(HANDOFF_MODEL_UNCOMPARED)),model_slower,'without the credit')
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {key: "0" * 64 if key.endswith("final/sca_tile.def") else value for key, value in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TILE_SIGNOFF)/report.json $(HANDOFF_BAD)/report.json
	@$(call handoff_expect_fail,python3 scripts/handoff/signoff_match.py --report $(HANDOFF_BAD)/report.json --file $(TILE_FINAL).def,signoff,'the run read')
	@awk '!done && sub(/^ sg13g2_nand2_1 /, " sg13g2_nor2_1 ") { done = 1 } { print }' $(HANDOFF_WORK)/sca_tile_functional.v \
	  > $(HANDOFF_BAD)/sca_tile_functional.v
	@$(call handoff_expect_fail,$(MAKE) --no-print-directory $(addprefix -f ,$(HANDOFF_MAKEFILES)) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_BAD)/equiv_sca_tile.run,equivalence,'Verdict: NOT-EQUIVALENT')
	@awk -F, -v OFS=, 'NR == 2 { $$4 += 1 } { print }' $(HANDOFF_DIR)/spares/sca_chip.csv > $(HANDOFF_BAD)/spares_sca_chip.csv
	@$(call handoff_expect_fail,$(call handoff_spare_check,sca_chip,$(HANDOFF_BAD)/spares_sca_chip.csv),spares,'listed at')
	@echo "handoff-bad: every read-back failed on its bad input"

$(HANDOFF_BAD)/equiv_sca_tile.run:
	$(call EQUIV,$(HANDOFF_EQUIV_DIR)/bad/equiv_sca_tile,sca_tile,$(TILE_RTL),$(TILE_PARAMS),$(HANDOFF_BAD)/sca_tile_functional.v,$(TILE_STAGES),$(LIB_SLOW),scan_out,scan_en=0)
