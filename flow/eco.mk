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
