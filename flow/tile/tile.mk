TILE_DIR := $(BUILD)/sca_tile
TILE_RTL := $(or $(call design_files,designs/sca_tile.json),$(wildcard rtl/common/*.sv rtl/tile/*.sv))
TILE_PARAMS ?=
TILE_SDC := constraints/sca_tile_func.sdc
TILE_SDC_SHIFT := constraints/sca_tile_shift.sdc

TILE_NETLIST := $(TILE_DIR)/synth/sca_tile.v
TILE_STAGES := $(TILE_DIR)/synth/stages
TILE_FLOORPLAN := $(TILE_DIR)/1_floorplan
TILE_PDN := $(TILE_DIR)/2_pdn
TILE_PLACE := $(TILE_DIR)/3_place
TILE_LEF := $(TILE_DIR)/views/sca_tile.lef
TILE_REPORTS := $(TILE_DIR)/reports
TILE_LOGS := $(TILE_DIR)/logs
TILE_COMMON := flow/tile/settings.tcl flow/tile/scan.tcl $(PNR_HOOKS) $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW)

# stages whose databases give the abstract and the timing views
TILE_ABSTRACT_STAGE ?= pdn
TILE_VIEW_STAGE ?= place
TILE_ABSTRACT_DB = $(TILE_$(call uppercase,$(TILE_ABSTRACT_STAGE)))
TILE_VIEW_DB = $(TILE_$(call uppercase,$(TILE_VIEW_STAGE)))

# outline for the chip floorplan, read from the tile's settings
TILE_WIDTH := $(shell sed -n 's/^set TILE_WIDTH //p' flow/tile/settings.tcl)
TILE_HEIGHT := $(shell sed -n 's/^set TILE_HEIGHT //p' flow/tile/settings.tcl)

.PHONY: synth-tile tile-floorplan tile-pdn tile-place tile-abstract tile-views ci-flow eq-tile early-tile

synth-tile:
	@$(STAGE) synth-tile $(TILE_LOGS)/synth.log "$(TILE_NETLIST)" \
	  "$(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(RC_TCL)" \
	  $(SYNTH) -top sca_tile -rtl "$(TILE_RTL)" -param "$(TILE_PARAMS)" \
	  -lib $(LIB_SLOW) -lef "$(TECH_LEF) $(CELL_LEF)" -rc $(RC_TCL) \
	  -sdc $(TILE_SDC) -sdc_dir $(SDC_HELPERS) -dont_use "$(SYNTH_DONT_USE)" \
	  -out $(TILE_NETLIST) -stages $(TILE_STAGES) -reports $(TILE_REPORTS)/synth
	@sed -n 's/^cells /synth-tile: cells /p; s/^area /synth-tile: area /p; s/^worst slack /synth-tile: worst slack /p' \
	  $(TILE_REPORTS)/synth/results.txt

tile-floorplan: synth-tile
	@$(STAGE) tile-floorplan $(TILE_LOGS)/1_floorplan.log "$(TILE_FLOORPLAN).odb $(TILE_FLOORPLAN).def" \
	  "$(TILE_NETLIST) flow/tile/floorplan.tcl $(TILE_COMMON)" \
	  env TILE_NETLIST=$(TILE_NETLIST) TILE_OUT=$(TILE_FLOORPLAN) $(PNR) flow/tile/floorplan.tcl
	@grep '^floorplan:\|^scan:' $(TILE_LOGS)/1_floorplan.log

tile-pdn: tile-floorplan
	@$(STAGE) tile-pdn $(TILE_LOGS)/2_pdn.log "$(TILE_PDN).odb $(TILE_PDN).def" \
	  "$(TILE_FLOORPLAN).odb flow/tile/pdn.tcl $(TILE_COMMON)" \
	  env TILE_IN=$(TILE_FLOORPLAN) TILE_OUT=$(TILE_PDN) $(PNR) flow/tile/pdn.tcl

tile-place: tile-pdn
	@$(STAGE) tile-place $(TILE_LOGS)/3_place.log \
	  "$(TILE_PLACE).odb $(TILE_PLACE).def $(TILE_PLACE).v $(TILE_PLACE)_functional.v" \
	  "$(TILE_PDN).odb $(TILE_SDC) flow/tile/place.tcl $(TILE_COMMON) $(RC_TCL)" \
	  env TILE_IN=$(TILE_PDN) TILE_OUT=$(TILE_PLACE) TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(TILE_REPORTS) \
	  $(PNR) flow/tile/place.tcl
	@grep -E '^(scan:|worst slack|tns)' $(TILE_LOGS)/3_place.log

tile-abstract: tile-$(TILE_ABSTRACT_STAGE)
	@mkdir -p $(dir $(TILE_LEF))
	@$(STAGE) tile-abstract $(TILE_LOGS)/abstract.log "$(TILE_LEF)" \
	  "$(TILE_ABSTRACT_DB).odb flow/tile/abstract.tcl $(TILE_COMMON)" \
	  env TILE_IN=$(TILE_ABSTRACT_DB) TILE_LEF=$(TILE_LEF) $(PNR) flow/tile/abstract.tcl

# timing views, one session a corner so that each holds its own delays
tile-views: tile-$(TILE_VIEW_STAGE)
	@mkdir -p $(dir $(TILE_LEF))
	@for corner in slow:$(LIB_SLOW) typ:$(LIB_TYP) fast:$(LIB_FAST); do \
	  name=$${corner%%:*}; lib=$${corner#*:}; \
	  $(STAGE) tile-views-$$name $(TILE_LOGS)/views_$$name.log "$(TILE_DIR)/views/sca_tile_$$name.lib" \
	    "$(TILE_VIEW_DB).odb $(TILE_SDC) flow/tile/views.tcl $(TILE_COMMON) $$lib" \
	    env TILE_IN=$(TILE_VIEW_DB) TILE_SDC=$(TILE_SDC) TILE_VIEW_LIB=$$lib \
	    TILE_VIEW=$(TILE_DIR)/views/sca_tile_$$name.lib TILE_VIEW_SDC=$(TILE_LOGS)/views_$$name.sdc \
	    $(PNR) flow/tile/views.tcl || exit 1; \
	done

# Synthesis and the tile through placement, failing on constraints that name
# nothing, endpoints without a constraint and cells without a supply.
ci-flow: tile-place
	@if $(PNR_UNMATCHED) $(TILE_LOGS)/3_place.log; then \
	  echo "ci-flow: a constraint names nothing"; exit 1; fi
	@echo "ci-flow: passed"

eq-tile: ci-flow
	$(call EQUIV,$(shell realpath -m $(TILE_DIR))/equiv,sca_tile,$(TILE_RTL),$(TILE_PARAMS),$(TILE_PLACE)_functional.v,$(TILE_STAGES),$(LIB_SLOW),scan_out,scan_en=0)

early-tile: ci-flow
	signoff run signoff/sca_tile.toml --early $(TILE_PLACE).def

uppercase = $(shell echo $(1) | tr a-z A-Z)
