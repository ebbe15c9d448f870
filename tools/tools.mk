# synthesis script, with -key value arguments
SYNTH = gatesyn tools/synth.tcl -threads $(THREADS)

# reference netlist of the RTL for the equivalence check
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS)

# layout, one OpenROAD script run to its end
PNR = laypnr -threads $(THREADS) -no_init -exit
PNR_HOOKS := $(wildcard $(CURDIR)/tools/pnr_hooks.tcl)
export PNR_HOOKS
CHIP_PNR_HOOKS := $(wildcard $(CURDIR)/tools/pnr_chip_hooks.tcl)

# pictures of a DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# simulation
SIM = poppy sim

# lines of the router's log that tell of a constraint naming nothing
PNR_UNMATCHED = grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)'

# Equivalence of a layout netlist with the RTL, run in $(1), which must be a
# real folder and not behind a link. $(2) top, $(3) RTL files, $(4) parameters
# as NAME=VALUE, $(5) netlist without the scan outputs, $(6) stages of the
# synthesis run, $(7) Liberty files, $(8) scan outputs, $(9) inputs held as
# NAME=VALUE, $(10) modules that the reference keeps as black boxes, $(11)
# clocks, clk by default; with several, the control rule is off, so glitches
# and crossings go unchecked.
EQUIV_TIMEOUT = 3600
EQUIV_LOG := eqcheck.log
define EQUIV
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_REFERENCE) --top $(2) $(foreach p,$(4),-G $(p)) $(foreach l,$(7),--lib $(l)) \
	  $(foreach p,$(8),--remove-port $(p)) $(foreach b,$(10),--blackbox $(b)) -o $(1)/in/reference.v $(3)
	cp $(5) $(1)/in/netlist.v
	cp -r $(6) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(call yaml_list,$(foreach l,$(7),'$(l)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call yaml_list,$(foreach c,$(or $(11),clk),'$(c)'))]"; \
	  $(if $(word 2,$(11)),echo "control_rule: off";) \
	  echo "constants: {$(subst =,: ,$(call yaml_list,$(9)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_TIMEOUT)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: '$(EQUIV_LOG)'"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml
endef

# Equivalence of a mutated copy of a block with its RTL, both from a reset,
# for the mutant proofs; scripts/mutant_proofs.py fills in the fields. Exits
# 0 equivalent, 1 not equivalent, 2 no answer.
EQUIV_MUTANT = tools/equiv_mutant.sh --threads $(THREADS) --lib $(LIB_TYP) --work {work} --top {top} \
  --reset {reset} --rtl {rtl} --mutant {mutant}

space := $(subst ,, )
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
