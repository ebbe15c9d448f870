ECO_DEMO := $(BUILD)/eco_demo$(GRADE_SUFFIX)
ECO_PLANT_TILE ?= tests/cases/eco_plant_tile.tcl
ECO_PLANT_CHIP ?= tests/cases/eco_plant_chip.tcl

.PHONY: eco-demo-tile eco-demo-chip

# The ECO stage on a copy of the routed layout with violations planted in
# it. The demo fails where the planted copy has nothing to repair, or where
# violations are left after the stage.
# $(1) name, $(2) log of the stage
define ECO_DEMO_RESULT
	@if grep -q '^eco: nothing to repair' $(2); then \
	  echo "$(1): the planted copy had nothing to repair"; exit 1; fi
	@grep -q '^eco: repaired' $(2) || { echo "$(1): no result in $(2)"; exit 1; }
	@grep -E '^eco: (to repair|repaired)' $(2)
	@echo "$(1): passed"
endef

eco-demo-tile: tile-route
	@rm -rf $(ECO_DEMO)/tile && mkdir -p $(ECO_DEMO)/tile
	@env TILE_IN=$(TILE_ROUTE) TILE_OUT=$(ECO_DEMO)/tile/planted TILE_SDC=$(TILE_SDC) \
	  $(PNR) $(ECO_PLANT_TILE) > $(ECO_DEMO)/tile/plant.log 2>&1 || { tail -n 20 $(ECO_DEMO)/tile/plant.log; exit 1; }
	@grep '^plant:' $(ECO_DEMO)/tile/plant.log || true
	@env TILE_IN=$(ECO_DEMO)/tile/planted TILE_OUT=$(ECO_DEMO)/tile/6_eco TILE_SDC=$(TILE_SDC) \
	  TILE_SDC_SHIFT=$(TILE_SDC_SHIFT) TILE_REPORTS=$(ECO_DEMO)/tile/reports \
	  $(PNR) flow/tile/eco.tcl > $(ECO_DEMO)/tile/eco.log 2>&1 || \
	  { grep '^eco: failed' $(ECO_DEMO)/tile/eco.log || tail -n 10 $(ECO_DEMO)/tile/eco.log; \
	  echo "eco-demo-tile: the stage failed"; exit 1; }
	$(call ECO_DEMO_RESULT,eco-demo-tile,$(ECO_DEMO)/tile/eco.log)

eco-demo-chip: chip-route
	@rm -rf $(ECO_DEMO)/chip && mkdir -p $(ECO_DEMO)/chip
	@$(CHIP_ENV) ECO_IN=$(CHIP_DIR)/route/sca_chip ECO_OUT=$(ECO_DEMO)/chip/planted \
	  $(PNR) $(ECO_PLANT_CHIP) > $(ECO_DEMO)/chip/plant.log 2>&1 || { tail -n 20 $(ECO_DEMO)/chip/plant.log; exit 1; }
	@grep '^plant:' $(ECO_DEMO)/chip/plant.log || true
	@$(CHIP_ENV) ECO_IN=$(ECO_DEMO)/chip/planted ECO_OUT=$(ECO_DEMO)/chip/eco/sca_chip \
	  ECO_REPORTS=$(ECO_DEMO)/chip/reports $(PNR) flow/chip/eco.tcl > $(ECO_DEMO)/chip/eco.log 2>&1 || \
	  { grep '^eco: failed' $(ECO_DEMO)/chip/eco.log || tail -n 10 $(ECO_DEMO)/chip/eco.log; \
	  echo "eco-demo-chip: the stage failed"; exit 1; }
	$(call ECO_DEMO_RESULT,eco-demo-chip,$(ECO_DEMO)/chip/eco.log)

ECO_METAL := $(BUILD)/eco_metal$(GRADE_SUFFIX)
ECO_METAL_TILE := $(ECO_METAL)/tile
ECO_METAL_CHIP := $(ECO_METAL)/chip
ECO_METAL_TILE_PATCH ?= tests/cases/eco_metal_tile.patch
ECO_METAL_CHIP_PATCH ?= tests/cases/eco_metal_chip.patch
ECO_METAL_TILE_SCRIPT ?= tests/cases/eco_metal_tile.tcl
ECO_METAL_CHIP_SCRIPT ?= tests/cases/eco_metal_chip.tcl
ECO_METAL_TILE_RTL = $(addprefix $(ECO_METAL_TILE)/,$(TILE_RTL))
ECO_METAL_CHIP_RTL = $(addprefix $(ECO_METAL_CHIP)/,$(filter-out rtl/tile/%,$(CHIP_RTL)))
ECO_METAL_TILE_FINAL := $(ECO_METAL_TILE)/final/sca_tile
ECO_METAL_CHIP_FINAL := $(ECO_METAL_CHIP)/final/sca_chip

ECO_METAL_LAYERS := $(KIT)/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-demo-metal-tile eco-demo-metal-chip eco-metal-base-bad

# The RTL copied to $(1) with the patch $(2) applied, and a description of
# the copy in $(1)/design.json made from $(3). The sign-off configuration
# finds the copy under the build folder that make passes to it.
define ECO_METAL_SOURCES
	@rm -rf $(1) && mkdir -p $(1)/synth $(1)/final $(1)/reports $(1)/logs
	@cp -r rtl $(1)/rtl
	@patch -s -p1 -d $(1) < $(2)
	@python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
	  copy = lambda files: [os.path.join(sys.argv[2], name) if name.startswith("rtl/") else name for name in files]; \
	  design["files"] = copy(design["files"]); design["bench"]["files"] = copy(design["bench"]["files"]); \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(3) $(abspath $(1)) $(1)/design.json
	@echo "$(notdir $(2)): applied to $(1)/rtl"
endef

# $(1) name, $(2) log of the layout script
define ECO_METAL_LAYOUT_RESULT
	@grep '^metal' $(2) || true
	@grep -q '^metal: changed' $(2) || { tail -n 20 $(2); echo "$(1): the layout script failed"; exit 1; }
endef

# XOR of every layer below Metal1 between the signed-off GDS and the
# changed one, which must be empty.
# $(1) name, $(2) signed-off GDS, $(3) changed GDS, $(4) log
define ECO_METAL_BASE_LAYERS
	@$(KLAYOUT) -r scripts/base_layers.py -rd start=$(2) -rd changed=$(3) -rd layers=$(ECO_METAL_LAYERS) \
	  -rd out=$(basename $(3))_base_xor.gds > $(4) 2>&1 || \
	  { grep '^base layers' $(4) || tail -n 20 $(4); echo "$(1): the base layers do not match $(2)"; exit 1; }
	@grep -E '^base layers: [0-9]+ layers equal' $(4)
endef

# A functional change on spare cells alone, on the level's routed final
# layout: synthesis of the patched RTL gives the reference, the layout
# script joins spares to the nets and routes those again, the layers below
# Metal1 must match the signed-off GDS, and the change is signed off against
# the patched RTL with every cell held in its place.
eco-demo-metal-tile: tile-finish
	$(call ECO_METAL_SOURCES,$(ECO_METAL_TILE),$(ECO_METAL_TILE_PATCH),designs/sca_tile$(GRADE_SUFFIX).json)
	@$(SYNTH) -top sca_tile -rtl "$(ECO_METAL_TILE_RTL)" -param "$(TILE_PARAMS)" \
	  -lib $(LIB_SLOW) -lef "$(TECH_LEF) $(CELL_LEF)" -rc $(RC_TCL) \
	  -sdc $(TILE_SDC) -sdc_dir $(SDC_HELPERS) -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(ECO_METAL_TILE)/synth/sca_tile.v -stages $(ECO_METAL_TILE)/synth/stages \
	  -reports $(ECO_METAL_TILE)/reports/synth > $(ECO_METAL_TILE)/logs/synth.log 2>&1 || \
	  { tail -n 20 $(ECO_METAL_TILE)/logs/synth.log; exit 1; }
	@sed -n 's/^cells /eco-demo-metal-tile: synthesis cells /p' $(ECO_METAL_TILE)/reports/synth/results.txt
	@env TILE_IN=$(TILE_FINAL) TILE_OUT=$(ECO_METAL_TILE_FINAL) TILE_SDC=$(TILE_SDC) \
	  TILE_REPORTS=$(ECO_METAL_TILE)/reports $(PNR) $(ECO_METAL_TILE_SCRIPT) > $(ECO_METAL_TILE)/logs/metal.log 2>&1 || true
	$(call ECO_METAL_LAYOUT_RESULT,eco-demo-metal-tile,$(ECO_METAL_TILE)/logs/metal.log)
	@$(KLAYOUT) -r flow/tile/gds.py -rd design=$(ECO_METAL_TILE_FINAL).def -rd lefs="$(TECH_LEF) $(CELL_LEF)" \
	  -rd layers=$(LAYER_MAP) -rd cells="$(CELL_GDS)" -rd out=$(ECO_METAL_TILE_FINAL).gds \
	  > $(ECO_METAL_TILE)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_METAL_TILE)/logs/gds.log; exit 1; }
	$(call ECO_METAL_BASE_LAYERS,eco-demo-metal-tile,$(TILE_FINAL).gds,$(ECO_METAL_TILE_FINAL).gds,$(ECO_METAL_TILE)/logs/base_layers.log)
	signoff run signoff/sca_tile_metal$(GRADE_SUFFIX).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(ECO_METAL_TILE)/signoff

# The chip's GDS is made by the flow's own steps, run once more on the
# changed DEF with logs of its own. The tile's whole sign-off must stand
# beside its layout, as for the chip's own sign-off.
eco-demo-metal-chip: chip-finish tile-finish
	@test -f $(TILE_SIGNOFF)/report.json || \
	  { echo "eco-demo-metal-chip: no sign-off of the tile in $(TILE_SIGNOFF), make signoff-tile first"; exit 1; }
	$(call ECO_METAL_SOURCES,$(ECO_METAL_CHIP),$(ECO_METAL_CHIP_PATCH),designs/sca_chip$(GRADE_SUFFIX).json)
	@python3 scripts/lef_box.py $(TILE_LEF) sca_tile $(ECO_METAL_CHIP)/synth/sca_tile_box.v
	@$(SYNTH) -top sca_chip -rtl "$(ECO_METAL_CHIP_RTL) $(ECO_METAL_CHIP)/synth/sca_tile_box.v" -blackbox sca_tile \
	  -lib "$(LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIB_SLOW)" -lef "$(TECH_LEF) $(CELL_LEF)" -rc $(RC_TCL) \
	  -sdc $(CHIP_SDC) -sdc_dir $(SDC_HELPERS) -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(ECO_METAL_CHIP)/synth/sca_chip.v -stages $(ECO_METAL_CHIP)/synth/stages \
	  -reports $(ECO_METAL_CHIP)/reports/synth > $(ECO_METAL_CHIP)/logs/synth.log 2>&1 || \
	  { tail -n 20 $(ECO_METAL_CHIP)/logs/synth.log; exit 1; }
	@sed -n 's/^cells /eco-demo-metal-chip: synthesis cells /p' $(ECO_METAL_CHIP)/reports/synth/results.txt
	@$(CHIP_ENV) ECO_IN=$(CHIP_FINAL) ECO_OUT=$(ECO_METAL_CHIP_FINAL) ECO_REPORTS=$(ECO_METAL_CHIP)/reports \
	  $(PNR) $(ECO_METAL_CHIP_SCRIPT) > $(ECO_METAL_CHIP)/logs/metal.log 2>&1 || true
	$(call ECO_METAL_LAYOUT_RESULT,eco-demo-metal-chip,$(ECO_METAL_CHIP)/logs/metal.log)
	@$(MAKE) --no-print-directory chip-gds -o chip-finish -o tile-finish \
	  CHIP_FINAL=$(ECO_METAL_CHIP_FINAL) CHIP_LOGS=$(ECO_METAL_CHIP)/logs
	$(call ECO_METAL_BASE_LAYERS,eco-demo-metal-chip,$(CHIP_FINAL).gds,$(ECO_METAL_CHIP_FINAL).gds,$(ECO_METAL_CHIP)/logs/base_layers.log)
	signoff run signoff/sca_chip_metal$(GRADE_SUFFIX).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(ECO_METAL_CHIP)/signoff

# The base layer XOR on a copy of the tile's GDS with one logic cell moved
# by a site, which it must report.
ECO_METAL_BAD := $(ECO_METAL)/base_bad

eco-metal-base-bad: tile-finish
	@rm -rf $(ECO_METAL_BAD) && mkdir -p $(ECO_METAL_BAD)
	@$(KLAYOUT) -r tests/cases/base_layers_bad.py -rd gds=$(TILE_FINAL).gds -rd shift=0.48 \
	  -rd out=$(ECO_METAL_BAD)/sca_tile.gds > $(ECO_METAL_BAD)/copy.log 2>&1 || { tail -n 20 $(ECO_METAL_BAD)/copy.log; exit 1; }
	@grep '^bad copy:' $(ECO_METAL_BAD)/copy.log
	@if $(KLAYOUT) -r scripts/base_layers.py -rd start=$(TILE_FINAL).gds -rd changed=$(ECO_METAL_BAD)/sca_tile.gds \
	  -rd layers=$(ECO_METAL_LAYERS) -rd out=$(ECO_METAL_BAD)/sca_tile_base_xor.gds > $(ECO_METAL_BAD)/xor.log 2>&1; then \
	  echo "eco-metal-base-bad: the XOR passed the moved cell"; exit 1; fi
	@grep -E '^base layers: [0-9]+ shapes differ' $(ECO_METAL_BAD)/xor.log || \
	  { tail -n 20 $(ECO_METAL_BAD)/xor.log; echo "eco-metal-base-bad: the XOR failed without a result"; exit 1; }
	@grep -E '^base layers: .* [1-9][0-9]* differ$$' $(ECO_METAL_BAD)/xor.log
	@echo "eco-metal-base-bad: passed, the XOR failed on the moved cell"
