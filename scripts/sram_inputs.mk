SRAM_INPUTS_DIR := $(BUILD)/sram_inputs
SRAM_INPUTS_LIBS = $(LIB_TYP) $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(SRAM_LIB_TYP)
SRAM_INPUTS = python3 scripts/sram_inputs.py --macro $(SRAM) --liberty $(SRAM_INPUTS_LIBS)

# four banks of four macros
SRAM_INPUTS_MACROS := 16

.PHONY: sram-inputs sram-inputs-bad

sram-inputs: synth-chip
	@mkdir -p $(SRAM_INPUTS_DIR)
	$(SRAM_INPUTS) --top sca_chip --macros $(SRAM_INPUTS_MACROS) --netlist $(CHIP_NETLIST) \
	  | tee $(SRAM_INPUTS_DIR)/sca_chip$(GRADE_SUFFIX).log

# the bad case must fail on A_ADDR[3] and on the mux into A_DIN[0], and on
# nothing but its four faults
sram-inputs-bad:
	@mkdir -p $(SRAM_INPUTS_DIR)
	@status=0; $(SRAM_INPUTS) --top sram_inputs_bad --netlist tests/cases/sram_inputs_bad.v \
	  > $(SRAM_INPUTS_DIR)/bad.log 2>&1 || status=$$?; cat $(SRAM_INPUTS_DIR)/bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^SRAM INPUTS FAIL:.*/A_ADDR\[3\] from ' $(SRAM_INPUTS_DIR)/bad.log \
	    || ! grep -q '^SRAM INPUTS FAIL:.*/A_DIN\[0\] from ' $(SRAM_INPUTS_DIR)/bad.log \
	    || ! grep -q '^faults: 4 pins, macros with a fault: 1$$' $(SRAM_INPUTS_DIR)/bad.log; then \
	    echo "sram-inputs-bad: status $$status, not the failure on A_ADDR[3] and A_DIN[0] alone"; exit 1; fi
	@echo "sram-inputs-bad: failed as it must"
