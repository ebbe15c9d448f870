CHIP_DIR := $(BUILD)/sca_chip$(GRADE_SUFFIX)
CHIP_RTL := $(call design_files,designs/sca_chip.json)
CHIP_SDC := constraints/sca_chip_func.sdc
CHIP_NETLIST := $(CHIP_DIR)/synth/sca_chip.v
CHIP_TILE_BOX := $(CHIP_DIR)/synth/sca_tile_box.v
CHIP_SYNTH_RTL = $(filter-out rtl/tile/%,$(CHIP_RTL)) $(CHIP_TILE_BOX)
CHIP_STAGES := $(CHIP_DIR)/synth/stages
CHIP_REPORTS := $(CHIP_DIR)/reports
CHIP_LOGS := $(CHIP_DIR)/logs
CHIP_COMMON := flow/chip/settings.tcl $(CHIP_PNR_HOOKS) $(TECH_LEF) $(CELL_LEF)
CHIP_PICTURE := $(CHIP_DIR)/sca_chip.png
CHIP_SPARES_PICTURE := $(CHIP_DIR)/sca_chip_spares.png
CHIP_SPARES := $(CHIP_DIR)/final/spares.csv
IO_LIB_SLOW := $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
OPENROAD := openroad -no_init -no_splash -exit
CHIP_TILE_LEF := $(CHIP_DIR)/tile/sca_tile.lef
CHIP_ENV = env PNR_HOOKS=$(CHIP_PNR_HOOKS) CHIP_BUILD=$(abspath $(CHIP_DIR)) TILE_LEF=$(abspath $(CHIP_TILE_LEF)) \
  TILE_LIB=$(abspath $(TILE_DIR)/views/sca_tile_slow.lib) TILE_LIB_FAST=$(abspath $(TILE_DIR)/views/sca_tile_fast.lib) CHIP_NETLIST=$(abspath $(CHIP_NETLIST)) CHIP_SDC=$(abspath $(CHIP_SDC))

CHIP_TARGETS := synth-chip chip-floorplan chip-macros chip-regions chip-pdn chip-place chip-cts chip-route chip-eco chip-finish chip-gds \
  chip-picture check-floorplan check-floorplan-chip check-floorplan-tile check-floorplan-bad ci-chip
.PHONY: $(CHIP_TARGETS)
$(CHIP_TARGETS): private THREADS = 4
chip-route chip-eco chip-finish: private THREADS = 8

# The tile is a black box here: its LEF places it and its Liberty, once the
# tile flow writes one, times the paths into it. Synthesis reads a box made
# from the LEF's pins in place of the tile's RTL, since a box declared by the
# RTL is written with the RTL's parameters, which the layout tools refuse.
synth-chip: tile-abstract
	@mkdir -p $(dir $(CHIP_TILE_BOX))
	@python3 scripts/lef_box.py $(TILE_LEF) sca_tile $(CHIP_TILE_BOX)
	@$(STAGE) synth-chip $(CHIP_LOGS)/synth.log "$(CHIP_NETLIST)" \
	  "$(CHIP_SYNTH_RTL) $(CHIP_SDC) tools/synth.tcl" \
	  $(SYNTH) -top sca_chip -rtl "$(CHIP_SYNTH_RTL)" -blackbox sca_tile \
	  -lib "$(LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIB_SLOW)" -lef "$(TECH_LEF) $(CELL_LEF)" -rc $(RC_TCL) \
	  -sdc $(CHIP_SDC) -sdc_dir $(SDC_HELPERS) -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(CHIP_NETLIST) -stages $(CHIP_STAGES) -reports $(CHIP_REPORTS)/synth
	@sed -n 's/^cells /synth-chip: cells /p; s/^area /synth-chip: area /p; s/^worst slack /synth-chip: worst slack /p' \
	  $(CHIP_REPORTS)/synth/results.txt

# The tile's abstract gives each input's gate area on Metal4, through which
# it reaches the pin inside the tile. Sign-off's antenna check counts that
# area on every layer, the router's only from Metal4 up, so the chip's
# layout reads a copy that states it without a layer.
$(CHIP_TILE_LEF): $(TILE_LEF)
	@mkdir -p $(dir $@)
	sed -E 's/(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@

chip-floorplan: synth-chip tile-abstract $(CHIP_TILE_LEF)
	@$(STAGE) chip-floorplan $(CHIP_LOGS)/floorplan.log "$(CHIP_DIR)/floorplan/sca_chip.odb" \
	  "$(CHIP_NETLIST) $(CHIP_SDC) $(CHIP_TILE_LEF) flow/chip/floorplan.tcl flow/chip/scan.tcl $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/floorplan.tcl

chip-macros: chip-floorplan
	@$(STAGE) chip-macros $(CHIP_LOGS)/macros.log "$(CHIP_DIR)/macros/sca_chip.odb" \
	  "$(CHIP_DIR)/floorplan/sca_chip.odb flow/chip/macros.tcl $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/macros.tcl

chip-regions: chip-macros
	@$(STAGE) chip-regions $(CHIP_LOGS)/regions.log "$(CHIP_DIR)/regions/sca_chip.odb" \
	  "$(CHIP_DIR)/macros/sca_chip.odb flow/chip/regions.tcl $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/regions.tcl
	@grep '^fence\|^placement blockages' $(CHIP_LOGS)/regions.log

chip-pdn: chip-regions
	@$(STAGE) chip-pdn $(CHIP_LOGS)/pdn.log "$(CHIP_DIR)/pdn/sca_chip.odb" \
	  "$(CHIP_DIR)/regions/sca_chip.odb flow/chip/pdn.tcl $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/pdn.tcl

# placement times the paths into the tiles by their slow view, so it waits
# for the tile's views, which a clean build would otherwise not have yet
chip-place: chip-pdn tile-views
	@$(STAGE) chip-place $(CHIP_LOGS)/place.log \
	  "$(CHIP_DIR)/place/sca_chip.odb $(CHIP_DIR)/place/sca_chip.def $(CHIP_DIR)/place/sca_chip.v" \
	  "$(CHIP_DIR)/pdn/sca_chip.odb $(TILE_DIR)/views/sca_tile_slow.lib $(CHIP_SDC) flow/chip/place.tcl flow/chip/spares.tcl flow/spares.tcl flow/chip/capture.tcl flow/chip/scan.tcl flow/chip/fences.tcl flow/chip/modes.tcl constraints/sca_chip_shift.sdc constraints/sca_chip_capture.sdc $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/place.tcl
	@grep -E '^(spares:|worst slack|tns|Design area|Total )|GRT-9011' $(CHIP_LOGS)/place.log || true

chip-cts: chip-place
	@$(STAGE) chip-cts $(CHIP_LOGS)/cts.log "$(CHIP_DIR)/cts/sca_chip.odb $(CHIP_DIR)/cts/sca_chip.def" \
	  "$(CHIP_DIR)/place/sca_chip.odb $(CHIP_SDC) $(TILE_DIR)/views/sca_tile_fast.lib flow/chip/cts.tcl flow/chip/clocks.tcl \
	  flow/chip/scan.tcl flow/chip/fences.tcl flow/chip/modes.tcl constraints/sca_chip_shift.sdc constraints/sca_chip_capture.sdc $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/cts.tcl
	@grep -E '^(clock trunk|balance|cts):' $(CHIP_LOGS)/cts.log || true

chip-route: chip-cts
	@$(STAGE) chip-route $(CHIP_LOGS)/route.log "$(CHIP_DIR)/route/sca_chip.odb $(CHIP_DIR)/route/sca_chip.def" \
	  "$(CHIP_DIR)/cts/sca_chip.odb $(CHIP_SDC) flow/chip/route.tcl flow/spacing.tcl flow/chip/clocks.tcl flow/chip/scan.tcl flow/chip/fences.tcl \
	  flow/chip/modes.tcl constraints/sca_chip_shift.sdc constraints/sca_chip_capture.sdc $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/route.tcl
	@grep -E '^(route|global|repair|diodes):' $(CHIP_LOGS)/route.log || true

# repair of what the extracted layout still fails, in every mode at both
# corners; a clean layout passes through unchanged
chip-eco: chip-route
	@$(STAGE) chip-eco $(CHIP_LOGS)/eco.log "$(CHIP_DIR)/eco/sca_chip.odb $(CHIP_DIR)/eco/sca_chip.def" \
	  "$(CHIP_DIR)/route/sca_chip.odb $(CHIP_SDC) $(TILE_DIR)/views/sca_tile_slow.lib $(TILE_DIR)/views/sca_tile_fast.lib \
	  flow/chip/eco.tcl flow/chip/scan.tcl flow/chip/fences.tcl flow/chip/modes.tcl constraints/sca_chip_shift.sdc \
	  constraints/sca_chip_capture.sdc $(CHIP_COMMON)" \
	  $(CHIP_ENV) ECO_IN=$(CHIP_DIR)/route/sca_chip ECO_OUT=$(CHIP_DIR)/eco/sca_chip ECO_REPORTS=$(CHIP_REPORTS) \
	  $(PNR) flow/chip/eco.tcl
	@grep -E '^eco: (nothing|repaired|failed)' $(CHIP_LOGS)/eco.log

# final database, DEF, netlists and parasitics
chip-finish: chip-eco
	@$(STAGE) chip-finish $(CHIP_LOGS)/finish.log \
	  "$(CHIP_DIR)/final/sca_chip.odb $(CHIP_DIR)/final/sca_chip.def $(CHIP_DIR)/final/sca_chip.v $(CHIP_DIR)/final/sca_chip.spef \
	  $(CHIP_SPARES)" \
	  "$(CHIP_DIR)/eco/sca_chip.odb $(CHIP_SDC) flow/chip/finish.tcl flow/spares.tcl flow/chip/modes.tcl \
	  constraints/sca_chip_shift.sdc constraints/sca_chip_capture.sdc $(CHIP_COMMON)" \
	  $(CHIP_ENV) $(PNR) flow/chip/finish.tcl
	@grep -E '^(finish|spares):' $(CHIP_LOGS)/finish.log || true

# GDS: the routed DEF with the kit's layouts and the tile's, Activ and
# GatPoly fill of our own, the kit's seal ring and metal fill, and more
# Metal1 to Metal5 fill in the gaps that the kit's leaves, a layer in each
# of five runs side by side
CHIP_FINAL := $(CHIP_DIR)/final/sca_chip
CHIP_FILL_LAYERS := 8 10 30 50 67
# Metal5 carries the grid's straps and came out at 61.4 % over the die with
# dense fill, over the kit's 60 %
CHIP_FILL_SPARSE := 67
CHIP_LEFS = $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(SRAM_LEF) $(PLATFORM)/lef/bondpad_70x70.lef \
  $(abspath $(TILE_LEF))
CHIP_CELL_GDS = $(CELL_GDS) $(IO_DIR)/gds/sg13g2_io.gds $(SRAM_DIR)/gds/$(SRAM).gds $(PLATFORM)/gds/bondpad_70x70.gds
CHIP_FILL_INSET := $(shell sed -n 's/^set fill_inset //p' flow/chip/settings.tcl)
CHIP_FILL_CLEARANCE := $(shell sed -n 's/^set fill_clearance //p' flow/chip/settings.tcl)
KIT_SCRIPTS := $(KIT)/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT)/libs.tech/klayout klayout -n sg13g2 -zz

chip-gds: chip-finish tile-finish
	@$(STAGE) chip-gds-merge $(CHIP_LOGS)/gds_merge.log "$(CHIP_FINAL)_merged.gds" \
	  "$(CHIP_FINAL).def flow/chip/gds.py flow/chip/settings.tcl $(CHIP_LEFS) $(LAYER_MAP) $(CHIP_CELL_GDS) $(TILE_FINAL).gds" \
	  $(KLAYOUT) -r flow/chip/gds.py -rd design=$(CHIP_FINAL).def -rd lefs="$(CHIP_LEFS)" -rd layers=$(LAYER_MAP) \
	  -rd cells="$(CHIP_CELL_GDS)" -rd block=$(TILE_FINAL).gds -rd inset=$(CHIP_FILL_INSET) \
	  -rd clearance=$(CHIP_FILL_CLEARANCE) -rd out=$(CHIP_FINAL)_merged.gds
	@grep '^gds:' $(CHIP_LOGS)/gds_merge.log
	@side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(CHIP_FINAL).def); \
	  $(STAGE) chip-gds-seal $(CHIP_LOGS)/gds_seal.log "$(CHIP_FINAL)_sealed.gds" "$(CHIP_FINAL)_merged.gds" \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$(CHIP_FINAL)_merged.gds -rd output=$(CHIP_FINAL)_sealed.gds
	@$(STAGE) chip-gds-fill $(CHIP_LOGS)/gds_fill.log "$(CHIP_FINAL)_filled.gds" "$(CHIP_FINAL)_sealed.gds" \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(CHIP_FINAL)_filled.gds -rd no_activ \
	  $(CHIP_FINAL)_sealed.gds
	@pids=""; for layer in $(CHIP_FILL_LAYERS); do \
	  sparse=0; for one in $(CHIP_FILL_SPARSE); do [ $$one = $$layer ] && sparse=1; done; \
	  $(STAGE) chip-gds-metal-$$layer $(CHIP_LOGS)/gds_metal_$$layer.log "$(CHIP_FINAL)_fill_$$layer.gds" \
	    "$(CHIP_FINAL)_filled.gds flow/chip/metal_fill.py flow/chip/settings.tcl" \
	    $(KLAYOUT) -r flow/chip/metal_fill.py -rd gds=$(CHIP_FINAL)_filled.gds -rd layer=$$layer \
	    -rd sparse=$$sparse \
	    -rd inset=$(CHIP_FILL_INSET) -rd out=$(CHIP_FINAL)_fill_$$layer.gds & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@$(STAGE) chip-gds-metal $(CHIP_LOGS)/gds_metal.log "$(CHIP_FINAL).gds" \
	  "$(CHIP_FINAL)_filled.gds $(CHIP_FILL_LAYERS:%=$(CHIP_FINAL)_fill_%.gds) flow/chip/metal_fill.py" \
	  $(KLAYOUT) -r flow/chip/metal_fill.py -rd gds=$(CHIP_FINAL)_filled.gds \
	  -rd merge="$(CHIP_FILL_LAYERS:%=$(CHIP_FINAL)_fill_%.gds)" -rd out=$(CHIP_FINAL).gds
	@cat $(CHIP_FILL_LAYERS:%=$(CHIP_LOGS)/gds_metal_%.log) | grep '^metal fill:'

# save_image writes nothing in the offscreen GUI, so the picture is drawn
# without it. Without the GUI nothing can be highlighted either, so the
# spare groups are marked on a second picture, drawn from the spare list.
chip-picture: chip-finish
	$(CHIP_ENV) PICTURE_STAGE=final PICTURE_FILE=$(abspath $(CHIP_PICTURE)) $(filter-out -gui,$(PICTURE)) flow/chip/picture.tcl
	$(KLAYOUT) -r flow/chip/spares_picture.py -rd design=$(CHIP_FINAL).def -rd lefs="$(CHIP_LEFS)" -rd spares=$(CHIP_SPARES) \
	  -rd width=1600 -rd out=$(CHIP_SPARES_PICTURE)
	@echo "chip-picture: $(CHIP_PICTURE) $(CHIP_SPARES_PICTURE)"

check-floorplan-chip: chip-place
	$(CHIP_ENV) CHECK_LEVEL=chip CHECK_DEF=$(CHIP_DIR)/place/sca_chip.def \
	  CHECK_START_DEF=$(CHIP_DIR)/regions/sca_chip.def $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-tile: tile-place
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_PLACE).def $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: check-floorplan-tile check-floorplan-chip

# The bad case turns an SRAM and widens a tile channel; the check must fail
# on exactly those two counts.
check-floorplan-bad: chip-place
	@if $(CHIP_ENV) CHECK_LEVEL=chip CHECK_DEF=$(CHIP_DIR)/place/sca_chip.def \
	  CHECK_START_DEF=$(CHIP_DIR)/regions/sca_chip.def CHECK_EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHIP_LOGS)/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -q '^check orientation  *FAIL' $(CHIP_LOGS)/check_bad.log
	@grep -q '^check tile-channels  *FAIL' $(CHIP_LOGS)/check_bad.log
	@if CHECK_LEVEL=tile CHECK_DEF=$(TILE_PLACE).def CHECK_EDIT=tests/cases/spares_floorplan_bad.tcl $(OPENROAD) \
	  scripts/check_floorplan.tcl > $(CHIP_LOGS)/check_spares_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a live flop on a spare's tie"; exit 1; fi
	@grep -q '^check spare-flops  *FAIL' $(CHIP_LOGS)/check_spares_bad.log
	@echo "check-floorplan-bad: failed as it must"

ci-chip: chip-place check-floorplan check-floorplan-bad
	@if $(PNR_UNMATCHED) $(CHIP_LOGS)/place.log; then \
	  echo "ci-chip: a constraint names nothing"; exit 1; fi
	@echo "ci-chip: passed"
