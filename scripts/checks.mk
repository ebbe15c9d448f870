CHECKS_DIR := $(BUILD)/checks$(GRADE_SUFFIX)

# reset check
XCHECK_MODELS = $(CELLS)/verilog/sg13g2_udp.v $(CELLS)/verilog/sg13g2_stdcell.v \
  $(IO_DIR)/verilog/sg13g2_io.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/$(SRAM).v $(wildcard tb/bondpad_70x70.v)
XCHECK_NETLISTS = $(TILE_FINAL).v $(CHIP_DIR)/final/sca_chip.v
XCHECK = python3 scripts/reset_xcheck.py --simulator '$(SIM_FOUR_STATE)' --models $(XCHECK_MODELS)

# idle clocks
IDLE_CLOCKS = python3 scripts/idle_clocks.py --simulator '$(SIM_FOUR_STATE)' --models $(XCHECK_MODELS)

# gating share
GATING_LIBS = $(LIB_TYP) $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_LIB_TYP)
GATING_LEVELS = sca_tile=$(TILE_NETLIST) sca_chip=$(CHIP_NETLIST)
GATING = python3 scripts/gating_share.py $(foreach l,$(GATING_LIBS),--lib $(l))

.PHONY: reset-xcheck reset-xcheck-netlist reset-xcheck-bad idle-clocks idle-clocks-bad gating-share gating-share-bad \
  checks

reset-xcheck:
	$(XCHECK) --work $(CHECKS_DIR)/xcheck_rtl

# XCHECK_NETLISTS takes the synthesized netlists too, the tile's first
reset-xcheck-netlist:
	$(XCHECK) --work $(CHECKS_DIR)/xcheck_netlist --netlist $(XCHECK_NETLISTS)

# the bad case leaves sched_active without its reset
reset-xcheck-bad:
	$(XCHECK) --work $(CHECKS_DIR)/xcheck_bad --patch tests/cases/reset_xcheck_bad.patch --expect-fail

idle-clocks:
	$(IDLE_CLOCKS) --work $(CHECKS_DIR)/idle_clocks_rtl

# $(1) mutant, $(2) a clock that the bench's failure line must name
define IDLE_CLOCKS_BAD
	$(IDLE_CLOCKS) --work $(CHECKS_DIR)/idle_clocks_$(1) --patch tests/mutants/$(1).patch --expect-fail
	@grep -q '^IDLE_CLOCKS FAIL:.*$(2)' $(CHECKS_DIR)/idle_clocks_$(1)/sim.log || \
	  { echo "idle-clocks-bad: mutant $(1) failed, but not on $(2)"; exit 1; }
endef

idle-clocks-bad:
	$(call IDLE_CLOCKS_BAD,12,root gate run)
	$(call IDLE_CLOCKS_BAD,107,u_bank3.g_bank)
	@echo "idle-clocks-bad: mutants 12 and 107 fail as they must"

# GATING_LEVELS takes final netlists as well, lower levels first
gating-share:
	@mkdir -p $(CHECKS_DIR)
	$(GATING) $(GATING_LEVELS) | tee $(CHECKS_DIR)/gating_share.log

gating-share-bad:
	@status=0; $(GATING) gating_bad=tests/cases/gating_bad.v || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "gating-share-bad: status $$status, not a failed share"; exit 1; fi
	@status=0; $(GATING) spares_gating_bad=tests/cases/spares_gating_bad.v > $(CHECKS_DIR)/gating-share-spares-bad.log 2>&1 \
	  || status=$$?; if [ $$status -ne 1 ] || ! grep -q 'not named as spares' $(CHECKS_DIR)/gating-share-spares-bad.log; then \
	  echo "gating-share-bad: a tied-clock flop not named as a spare passed"; cat $(CHECKS_DIR)/gating-share-spares-bad.log; exit 1; fi
	@echo "gating-share-bad: failed as it must"

# A spare in use must fail the spare list of the finish stage.
.PHONY: spares-list-bad
spares-list-bad: tile-place
	@mkdir -p $(CHECKS_DIR)
	@SPARES_DB=$(TILE_PLACE).odb SPARES_BAD_DIR=$(CHECKS_DIR)/spares_bad $(PNR) tests/cases/spares_list_bad.tcl \
	  > $(CHECKS_DIR)/spares-list-bad.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/spares-list-bad.log; exit 1; }
	@grep '^spares-bad:' $(CHECKS_DIR)/spares-list-bad.log

checks: reset-xcheck reset-xcheck-bad idle-clocks idle-clocks-bad gating-share gating-share-bad
