# Tool command lines and the synthesis step

THREADS ?= 8

# Tool command lines
SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Analyses of a saved design run on fewer threads than the layout stages, and
# their own count keeps THREADS, which the stage stamps hold, as it is.
ANALYSIS_THREADS ?= 4
PNR_ANALYSIS = laypnr -no_init -no_splash -threads $(ANALYSIS_THREADS) -exit
SIM = poppy sim
VERILATE = poppy verilate
EQUIV = eqcheck

# Synthesis inputs
PLATFORM_DIR ?= build/platform/asap7_m7
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/humenne_l1d.v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC = constraints/func.sdc
SYNTH_INPUTS = $(sort $(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk $(PLATFORM_DIR)/reduced_stack.log)

# Rewrite the stamp only when the content of an input changes
$(SYNTH_DIR)/inputs.sha256: FORCE | $(PLATFORM_DIR)/reduced_stack.log
	@mkdir -p $(@D)
	@{ $(SYNTH) --version && sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

# Synthesize at SS with the functional constraints
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(words $(RTL_FILES)) files into $@, log in $(SYNTH_DIR)/synth.log"
	@rm -f $@
	@$(SYNTH) tools/synth.tcl $(PLATFORM_DIR) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; echo "synthesis failed"; exit 1; }
	@grep -E 'FLOW-040|^cells|^area|worst slack|SLVT' $(SYNTH_DIR)/synth.log
	@if grep 'SDC-00[0-9]' $(SYNTH_DIR)/synth.log; then rm -f $@; echo "synthesis did not read every constraint"; exit 1; fi
	@test -s $@

synth: $(SYNTH_NETLIST)

.PHONY: synth FORCE
FORCE:
