TILE_DIR := $(BUILD)/sca_tile$(GRADE_SUFFIX)
TILE_RTL := $(or $(call design_files,designs/sca_tile.json),$(wildcard rtl/common/*.sv rtl/tile/*.sv))
TILE_PARAMS ?=
TILE_SDC := constraints/sca_tile_func.sdc
TILE_SDC_SHIFT := constraints/sca_tile_shift.sdc

TILE_NETLIST := $(TILE_DIR)/synth/sca_tile.v
TILE_STAGES := $(TILE_DIR)/synth/stages
TILE_FLOORPLAN := $(TILE_DIR)/1_floorplan
TILE_PDN := $(TILE_DIR)/2_pdn
TILE_PLACE := $(TILE_DIR)/3_place
TILE_CTS := $(TILE_DIR)/4_cts
TILE_ROUTE := $(TILE_DIR)/5_route
TILE_ECO := $(TILE_DIR)/6_eco
TILE_FINAL := $(TILE_DIR)/final/sca_tile
TILE_SPARES := $(TILE_DIR)/final/spares.csv
TILE_LEF := $(TILE_DIR)/views/sca_tile.lef
TILE_REPORTS := $(TILE_DIR)/reports
TILE_LOGS := $(TILE_DIR)/logs
TILE_COMMON := flow/tile/settings.tcl flow/tile/scan.tcl $(PNR_HOOKS) $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW)

# stage whose database gives the abstract
TILE_ABSTRACT_STAGE ?= eco
TILE_ABSTRACT_DB = $(TILE_$(call uppercase,$(TILE_ABSTRACT_STAGE)))

# outline for the chip floorplan, read from the tile's settings
TILE_WIDTH := $(shell sed -n 's/^set TILE_WIDTH //p' flow/tile/settings.tcl)
TILE_HEIGHT := $(shell sed -n 's/^set TILE_HEIGHT //p' flow/tile/settings.tcl)

.PHONY: synth-tile tile-floorplan tile-pdn tile-place tile-cts tile-route tile-eco tile-finish tile-abstract tile-views tile-picture \
  signoff-tile-layout ci-flow eq-tile early-tile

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
	  "$(TILE_PDN).odb $(TILE_SDC) flow/tile/place.tcl flow/tile/spares.tcl flow/spares.tcl $(TILE_COMMON) $(RC_TCL)" \
	  env TILE_IN=$(TILE_PDN) TILE_OUT=$(TILE_PLACE) TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(TILE_REPORTS) \
	  $(PNR) flow/tile/place.tcl
	@grep -E '^(scan:|spares:|worst slack|tns)' $(TILE_LOGS)/3_place.log

tile-cts: tile-place
	@$(STAGE) tile-cts $(TILE_LOGS)/4_cts.log "$(TILE_CTS).odb $(TILE_CTS).def" \
	  "$(TILE_PLACE).odb $(TILE_SDC) flow/tile/cts.tcl $(TILE_COMMON) $(LIB_FAST) $(RC_TCL)" \
	  env TILE_IN=$(TILE_PLACE) TILE_OUT=$(TILE_CTS) TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(TILE_REPORTS) \
	  $(PNR) flow/tile/cts.tcl
	@grep -E '^(worst slack|tns)|latency$$|skew$$' $(TILE_LOGS)/4_cts.log

tile-route: tile-cts
	@$(STAGE) tile-route $(TILE_LOGS)/5_route.log "$(TILE_ROUTE).odb $(TILE_ROUTE).def" \
	  "$(TILE_CTS).odb $(TILE_SDC) flow/tile/route.tcl flow/spacing.tcl $(TILE_COMMON) $(LIB_FAST) $(RC_TCL)" \
	  env TILE_IN=$(TILE_CTS) TILE_OUT=$(TILE_ROUTE) TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(TILE_REPORTS) \
	  $(PNR) flow/tile/route.tcl
	@grep -E '^(route:|worst slack|tns)' $(TILE_LOGS)/5_route.log

# repair of what the extracted layout still fails, in every mode at both
# corners; a clean layout passes through unchanged. At 160 MHz it also
# judges and repairs the tile with each tile_id that the chip ties (eco.tcl).
# At 140 MHz the tile meets the bound with each of them under sign-off's
# parasitics by the tile's own check, and its layout stays that of release
# 1.2 (run record Crosstalk bound 1).
TILE_CONTEXTS_140 := 0
TILE_CONTEXTS_160 := 1
tile-eco: tile-route
	@$(STAGE) tile-eco $(TILE_LOGS)/6_eco.log "$(TILE_ECO).odb $(TILE_ECO).def" \
	  "$(TILE_ROUTE).odb $(TILE_SDC) $(TILE_SDC_SHIFT) flow/tile/eco.tcl $(TILE_COMMON) $(LIB_FAST) $(RC_TCL) $(RCX_RULES)" \
	  env TILE_IN=$(TILE_ROUTE) TILE_OUT=$(TILE_ECO) TILE_SDC=$(TILE_SDC) TILE_SDC_SHIFT=$(TILE_SDC_SHIFT) \
	  TILE_REPORTS=$(TILE_REPORTS) TILE_CONTEXTS=$(TILE_CONTEXTS_$(GRADE)) $(PNR) flow/tile/eco.tcl
	@grep -E '^eco: (nothing|repaired|failed)' $(TILE_LOGS)/6_eco.log

# final database, DEF, netlists, parasitics and GDS
tile-finish: tile-eco
	@mkdir -p $(dir $(TILE_FINAL))
	@$(STAGE) tile-finish $(TILE_LOGS)/6_finish.log \
	  "$(TILE_FINAL).odb $(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).spef $(TILE_SPARES)" \
	  "$(TILE_ECO).odb $(TILE_SDC) flow/tile/finish.tcl flow/spares.tcl $(TILE_COMMON) $(LIB_FAST) $(RCX_RULES)" \
	  env TILE_IN=$(TILE_ECO) TILE_FINAL=$(TILE_FINAL) TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(TILE_REPORTS) \
	  $(PNR) flow/tile/finish.tcl
	@$(STAGE) tile-gds $(TILE_LOGS)/6_gds.log "$(TILE_FINAL).gds" \
	  "$(TILE_FINAL).def flow/tile/gds.py $(TECH_LEF) $(CELL_LEF) $(LAYER_MAP) $(CELL_GDS)" \
	  $(KLAYOUT) -r flow/tile/gds.py -rd design=$(TILE_FINAL).def -rd lefs="$(TECH_LEF) $(CELL_LEF)" \
	  -rd layers=$(LAYER_MAP) -rd cells="$(CELL_GDS)" -rd out=$(TILE_FINAL).gds
	@grep '^finish:\|^spares:' $(TILE_LOGS)/6_finish.log

tile-abstract: tile-$(TILE_ABSTRACT_STAGE)
	@mkdir -p $(dir $(TILE_LEF))
	@$(STAGE) tile-abstract $(TILE_LOGS)/abstract.log "$(TILE_LEF)" \
	  "$(TILE_ABSTRACT_DB).odb flow/tile/abstract.tcl $(TILE_COMMON)" \
	  env TILE_IN=$(TILE_ABSTRACT_DB) TILE_LEF=$(TILE_LEF) $(PNR) flow/tile/abstract.tcl

# timing views, one session a corner so that each holds its own delays
tile-views: tile-finish
	@mkdir -p $(dir $(TILE_LEF))
	@for corner in slow:$(LIB_SLOW) typ:$(LIB_TYP) fast:$(LIB_FAST); do \
	  name=$${corner%%:*}; lib=$${corner#*:}; \
	  $(STAGE) tile-views-$$name $(TILE_LOGS)/views_$$name.log "$(TILE_DIR)/views/sca_tile_$$name.lib" \
	    "$(TILE_FINAL).odb $(TILE_FINAL).spef $(TILE_SDC) flow/tile/views.tcl $(TILE_COMMON) $$lib" \
	    env TILE_IN=$(TILE_FINAL) TILE_SDC=$(TILE_SDC) TILE_VIEW_LIB=$$lib \
	    TILE_VIEW=$(TILE_DIR)/views/sca_tile_$$name.lib TILE_VIEW_SDC=$(TILE_LOGS)/views_$$name.sdc \
	    $(PNR) flow/tile/views.tcl || exit 1; \
	done

TILE_PICTURE := $(TILE_DIR)/sca_tile.png

# save_image writes nothing in the offscreen GUI, so the picture is drawn
# without it
tile-picture: tile-finish
	env PICTURE_DEF=$(TILE_FINAL).def PICTURE_FILE=$(abspath $(TILE_PICTURE)) $(filter-out -gui,$(PICTURE)) flow/tile/picture.tcl
	@echo "tile-picture: $(TILE_PICTURE)"

# sign-off's layout checks, short of DRC and LVS
TILE_LAYOUT_CHECKS := slack,electrical,clocks,placement,routing,antenna,grid
signoff-tile-layout: tile-finish
	signoff run $(TILE_CONFIG) --only $(TILE_LAYOUT_CHECKS) --out $(TILE_DIR)/so_layout

# Synthesis and the tile through placement, failing on constraints that name
# nothing, endpoints without a constraint and cells without a supply.
ci-flow: tile-place
	@if $(PNR_UNMATCHED) $(TILE_LOGS)/3_place.log; then \
	  echo "ci-flow: a constraint names nothing"; exit 1; fi
	@echo "ci-flow: passed"

eq-tile: ci-flow
	$(call EQUIV,$(shell realpath -m $(TILE_DIR))/equiv,sca_tile,$(TILE_RTL),$(TILE_PARAMS),$(TILE_PLACE)_functional.v,$(TILE_STAGES),$(LIB_SLOW),scan_out,scan_en=0)

early-tile: ci-flow
	signoff run $(TILE_CONFIG) --early $(TILE_PLACE).def

uppercase = $(shell echo $(1) | tr a-z A-Z)
