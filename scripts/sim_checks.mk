CHECKS2_DIR := $(BUILD)/checks2$(GRADE_SUFFIX)

# the scan shift takes the chip's final netlist once the flow has written
# it, else its placed netlist; the tiles are their own final netlists
CHIP_FINAL := $(CHIP_DIR)/final/sca_chip
CHIP_PLACED := $(CHIP_DIR)/place/sca_chip
CHIP_GATES = $(if $(wildcard $(CHIP_FINAL).v),$(CHIP_FINAL).v,$(CHIP_PLACED).v)
TILE_GATES := $(TILE_FINAL).v

IO_LIB_TYP := $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
GATE_LIBS := $(LIB_TYP) $(IO_LIB_TYP) $(SRAM_LIB_TYP)
GATE_MODELS := $(CELLS)/verilog/sg13g2_stdcell.v $(CELLS)/verilog/sg13g2_udp.v $(IO_DIR)/verilog/sg13g2_io.v \
  $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/bondpad_70x70.v
GATE_LEFS := $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef $(SRAM_LEF)

# scan shift
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST)' --models $(GATE_MODELS) --liberty $(GATE_LIBS)
SCAN_SHIFT_CHIP = $(SCAN_SHIFT) --level chip --netlist $(CHIP_GATES) $(TILE_GATES)

# power ratios
# The final netlists are timed with the sign-off runs' own extraction at the
# typical corner, from the out folders of signoff-tile and signoff-chip. A
# missing file stops the check, and no estimated or older parasitics are
# taken in its place.
POWER_CORNER := typ_1p20V_25C
POWER_CHIP_SPEF = $(CHIP_SIGNOFF)/parasitics/$(POWER_CORNER).spef
POWER_TILE_SPEF = $(TILE_SIGNOFF)/parasitics/$(POWER_CORNER).spef
POWER_RATIO = python3 scripts/power_ratio.py --simulator '$(SIM_NETLIST)' --activity-simulator '$(SIM_ACTIVITY)' \
  --timer '$(PNR)' --period $(CORE_PERIOD) --netlist $(CHIP_FINAL).v $(TILE_GATES) --liberty $(GATE_LIBS) --lef $(GATE_LEFS) \
  --models $(GATE_MODELS) --sdc $(CHIP_SDC) --block-spef sca_tile=$(POWER_TILE_SPEF) --top-spef $(POWER_CHIP_SPEF)

.PHONY: scan-shift scan-shift-tile scan-shift-chip scan-shift-bad power-ratio power-ratio-bad sim-checks
scan-shift-tile scan-shift-chip scan-shift-bad power-ratio power-ratio-bad: private THREADS = 2

scan-shift-tile:
	@mkdir -p $(CHECKS2_DIR)
	$(SCAN_SHIFT) --level tile --netlist $(TILE_GATES) --work $(CHECKS2_DIR)/scan_tile \
	  | tee $(CHECKS2_DIR)/scan_shift_tile.log

scan-shift-chip:
	@mkdir -p $(CHECKS2_DIR)
	$(SCAN_SHIFT_CHIP) --work $(CHECKS2_DIR)/scan_chip | tee $(CHECKS2_DIR)/scan_shift_chip.log

scan-shift: scan-shift-tile scan-shift-chip

# the bad case shifts with test_mode low, and the check must see the resets
# fire in mid-shift
scan-shift-bad:
	@mkdir -p $(CHECKS2_DIR)
	@status=0; $(SCAN_SHIFT_CHIP) --work $(CHECKS2_DIR)/scan_bad --case tests/cases/scan_shift_bad.txt \
	  > $(CHECKS2_DIR)/scan_shift_bad.log || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan-shift-bad: status $$status, not a failed shift"; exit 1; fi
	@grep -q '^reset asserted mid-shift' $(CHECKS2_DIR)/scan_shift_bad.log
	@echo "scan-shift-bad: failed as it must"

power-ratio:
	@mkdir -p $(CHECKS2_DIR)
	$(POWER_RATIO) --work $(CHECKS2_DIR)/power | tee $(CHECKS2_DIR)/power_ratio.log

# the bad case takes the workload's activity for idle and half load
power-ratio-bad:
	@mkdir -p $(CHECKS2_DIR)
	@status=0; $(POWER_RATIO) --work $(CHECKS2_DIR)/power_bad --case tests/cases/power_ratio_bad.txt \
	  > $(CHECKS2_DIR)/power_ratio_bad.log || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "power-ratio-bad: status $$status, not a failed ratio"; exit 1; fi
	@grep -q '^idle/full .* exceeds' $(CHECKS2_DIR)/power_ratio_bad.log
	@echo "power-ratio-bad: failed as it must"

sim-checks: scan-shift scan-shift-bad power-ratio power-ratio-bad
