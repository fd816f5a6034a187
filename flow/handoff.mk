# Hand-off views of the routed block

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_TOP = humenne_l1d
HANDOFF_BASE = $(HANDOFF_DIR)/$(HANDOFF_TOP)
HANDOFF_THREADS = 4
HANDOFF_CORNERS = ss ff
HANDOFF_MODES = func shift
HANDOFF_CORNER_ss = slow
HANDOFF_CORNER_ff = fast
HANDOFF_SCRIPTS = flow/handoff.tcl flow/settings.tcl
HANDOFF_LAYOUT = $(LAYOUT_DIR)/final.gds

# Largest gaps between a model's port slack and the block's own, in ps
# Both sides are timed from the same extraction and constraints at the
# tables' own slews, so rounding and interpolation in load leave well under
# 1 ps. The model may also be pessimistic: at the inputs of the register port
# it was 4.9 ps under the block at SS on the first layout. That costs margin
# at the top but hides no miss.
HANDOFF_MODEL_OPTIMISM = 1
HANDOFF_MODEL_PESSIMISM = 5

# Largest gap between the slack of a written SDC and that of its source, in ps
# The written file holds four decimals, and the check reads the SPEF where
# the writer extracted, so the two differ by rounding alone.
HANDOFF_SLACK_TOLERANCE = 0.5

# Width kept open around each reserved M7 track in the abstract, in um
# This is the track's width and one spacing on either side (0.032 + 2 x 0.032).
HANDOFF_RESERVED_OPEN = 0.096

HANDOFF_VIEWS = $(HANDOFF_BASE).gds $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_pg.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF_BASE)_%.spef) \
  $(HANDOFF_MODES:%=$(HANDOFF_BASE)_%.sdc)
HANDOFF_CHECKS = handoff-lef handoff-gds $(HANDOFF_CORNERS:%=handoff-lib-%) $(HANDOFF_CORNERS:%=handoff-model-%) handoff-equiv \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=handoff-sdc-$(mode)-%))

HANDOFF_BROKEN_CHECKS = handoff-broken-lef handoff-broken-lib handoff-broken-model handoff-broken-sdc handoff-broken-shift

# Size in um and port count of the routed die, read from its DEF when a check runs
HANDOFF_DIE = $(shell awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units, $$8 / units; exit}' \
  $(LAYOUT_DIR)/final.def)
HANDOFF_PINS = $(shell grep -m1 '^PINS' $(LAYOUT_DIR)/final.def | awk '{print $$2}')

# Pin the router's threads in every hand-off session
$(HANDOFF_DIR)/%: private THREADS = $(HANDOFF_THREADS)
handoff handoff-broken $(HANDOFF_CHECKS) $(HANDOFF_BROKEN_CHECKS): private THREADS = $(HANDOFF_THREADS)

# Run a router session and show its own lines: $(call handoff_session,SCRIPT,WHAT,LOG,VARIABLES)
define handoff_session
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "handoff: $(2), log in $(3)"
	@FLOW_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(4) /usr/bin/time -f "%e s, %M kB" -o $(3).time \
	  $(PNR) $(1) > $(3) 2>&1; status=$$?; grep '^handoff: ' $(3); \
	  if [ $$status -ne 0 ]; then grep -v '^handoff: ' $(3) | tail -5; echo "handoff: $(2) failed"; exit 1; fi
	@echo "handoff: $(2) took $$(cat $(3).time)"
endef

# Copy the merged GDS
$(HANDOFF_BASE).gds: $(HANDOFF_LAYOUT)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "handoff: copied $< to $@"

# Write the abstract and the netlists
$(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_pg.v &: $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff.tcl,abstract and netlists,$(HANDOFF_LOGS)/views.log,HANDOFF_STEP=views)

# Resolve the constraints of each mode on the built tree
$(HANDOFF_BASE)_%.sdc: $(HANDOFF_LAYOUT) constraints/%.sdc constraints/common.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff.tcl,$* constraints,$(HANDOFF_LOGS)/sdc_$*.log,HANDOFF_STEP=sdc HANDOFF_MODE=$*)

# Extract and model each corner in a session of its own
$(HANDOFF_BASE)_%.lib $(HANDOFF_BASE)_%.spef: $(HANDOFF_LAYOUT) $(HANDOFF_BASE)_func.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_session,flow/handoff.tcl,$* parasitics and model,$(HANDOFF_LOGS)/corner_$*.log,HANDOFF_STEP=corner HANDOFF_CORNER=$(HANDOFF_CORNER_$*))

# Check the abstract: $(call handoff_lef_check,LEF,LOG)
handoff_lef_check = $(call handoff_session,scripts/check_abstract.tcl,check of $(1),$(2),HANDOFF_LEF=$(1) \
  CHECK_DIE="$(HANDOFF_DIE)" CHECK_PINS=$(HANDOFF_PINS))

# Check a timing model against the block's ports: $(call handoff_lib_check,LIB,BLOCK_CORNER,LOG[,UNTIMED])
handoff_lib_check = $(call handoff_session,scripts/check_timing_model.tcl,check of $(1) against the $(2) block,$(3), \
  HANDOFF_LIB=$(1) HANDOFF_LEF=$(HANDOFF_BASE).lef HANDOFF_NETLIST=$(HANDOFF_BASE).v MODEL_SDC=$(HANDOFF_WORK)/model_check_$(2).sdc \
  MODEL_PORTS=$(HANDOFF_WORK)/ports_$(2).txt MODEL_UNTIMED=$(or $(4),$(HANDOFF_WORK)/untimed_$(2).txt) \
  MODEL_OPTIMISM=$(HANDOFF_MODEL_OPTIMISM) MODEL_PESSIMISM=$(HANDOFF_MODEL_PESSIMISM) MODEL_WORK=$(HANDOFF_WORK))

# Check an SDC on the netlist and its SPEF: $(call handoff_sdc_check,SDC,MODE,CORNER,LOG)
handoff_sdc_check = $(call handoff_session,scripts/check_handoff_sdc.tcl,check of $(1) at $(3),$(4), \
  HANDOFF_SDC=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(HANDOFF_BASE).v HANDOFF_SPEF=$(HANDOFF_BASE)_$(3).spef \
  HANDOFF_CORNER=$(HANDOFF_CORNER_$(3)) HANDOFF_SLACK=$(HANDOFF_WORK)/slack_$(2).txt \
  SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE))

handoff-lef: $(HANDOFF_BASE).lef
	$(call handoff_lef_check,$<,$(HANDOFF_LOGS)/check_lef.log)

# Show that the GDS keeps every reserved track open as wide as the abstract does
handoff-gds: $(HANDOFF_BASE).gds
	@echo "handoff: GDS layers and reserved tracks of $<"
	@set -o pipefail; /usr/bin/time -f "handoff: GDS check took %e s, %M kB" $(PYTHON_EXE) scripts/check_gds_layers.py $< \
	  --offset $(word 2,$(RESERVED_TRACKS)) --pitch $(word 3,$(RESERVED_TRACKS)) --width $(HANDOFF_RESERVED_OPEN) \
	  | sed 's/^check_gds_layers: /handoff: gds /'

# Check the model of each corner against the block
define handoff_lib_rule
handoff-lib-$(1): $(HANDOFF_BASE)_$(1).lib $(HANDOFF_BASE).lef $(HANDOFF_BASE).v
	$$(call handoff_lib_check,$$<,$(1),$(HANDOFF_LOGS)/check_lib_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(corner))))

# Time the model of each corner on the delivered budgets
# The session takes the wrapper that the model check wrote.
# $(call handoff_model_timing,LIB,SDC,LOG,CORNER)
handoff_model_timing = $(call handoff_session,scripts/time_handoff_model.tcl,timing of $(1) on the delivered budgets,$(3), \
  HANDOFF_LIB=$(1) HANDOFF_LEF=$(HANDOFF_BASE).lef HANDOFF_CORNER=$(HANDOFF_CORNER_$(4)) \
  MODEL_WRAPPER=$(HANDOFF_WORK)/$(notdir $(basename $(1)))_wrapper.v MODEL_TIMING_SDC=$(2))

define handoff_model_rule
handoff-model-$(1): handoff-lib-$(1)
	$$(call handoff_model_timing,$(HANDOFF_BASE)_$(1).lib,$(HANDOFF_WORK)/model_timing_$(1).sdc,$(HANDOFF_LOGS)/model_$(1).log,$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

# Prove the netlist without physical cells equal to the RTL
handoff-equiv: $(HANDOFF_BASE).v
	$(call prove_layout_equal,$(HANDOFF_WORK)/equiv,$<)
	@echo "handoff: equivalence took $$(( $$(stat -c %Y $(HANDOFF_WORK)/equiv/copies/status) - $$(stat -c %Y $(HANDOFF_WORK)/equiv/job.yaml) )) s"
	@test $$(cat $(HANDOFF_WORK)/equiv/status) -eq 0 && test $$(cat $(HANDOFF_WORK)/equiv/copies/status) -eq 0 \
	  && echo "handoff: pass  equivalence of $< with the RTL" \
	  || { echo "handoff: FAIL  equivalence of $< with the RTL, log in $(HANDOFF_WORK)/equiv"; exit 1; }

# Check each mode's SDC at each corner
define handoff_sdc_rule
handoff-sdc-$(1)-$(2): $(HANDOFF_BASE)_$(1).sdc $(HANDOFF_BASE)_$(2).spef $(HANDOFF_BASE).v
	$$(call handoff_sdc_check,$$<,$(1),$(2),$(HANDOFF_LOGS)/check_sdc_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Write and check every view
handoff: $(HANDOFF_CHECKS)
	@echo "handoff: all views of $(LAYOUT_DIR) written and checked in $(HANDOFF_DIR):"
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "handoff:   %-40s %12d bytes\n", $$9, $$5}'
	@echo "handoff: timing of the delivered netlist, SPEF and SDC, and of the func models:"
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  grep -h -E '^handoff: (pass|FAIL)  sdc [a-z]+ [a-z]+ (setup slack|hold slack|unclocked):' \
	    $(HANDOFF_LOGS)/check_sdc_$${mode}_$${corner}.log | sed 's/^handoff: /handoff:   /'; done; done
	@grep -h -E '^handoff: (pass|FAIL)  model ' $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/model_%.log) | sed 's/^handoff: /handoff:   /'

# Show the own checks failing on faulty views
# The abstract is shrunk, loses one AXI pin and has another moved to the
# west edge, its M3 obstruction is dropped, one M7 obstruction is widened
# over the first reserved track and the next one is dropped. The SS block is
# held to the FF model, with one untimed port taken off the block's list. The
# SDC sources a file, names a ninth core port and widens the core clock's
# setup and hold uncertainty, which also turns both slacks negative. The
# shift SDC holds the register clock at 0, so that its registers are
# unclocked.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken
HANDOFF_BROKEN_LEF_FAULTS = size pins edges M3 reserved_open reserved_between
HANDOFF_BROKEN_SDC_FAULTS = text constraints setup hold setup_slack hold_slack
handoff-broken: $(HANDOFF_BASE).lef $(HANDOFF_BASE).v $(HANDOFF_BASE)_ss.lib $(HANDOFF_BASE)_ff.lib $(HANDOFF_BASE)_func.sdc \
  $(HANDOFF_BASE)_shift.sdc
	@mkdir -p $(HANDOFF_BROKEN)
	@sed -e '/^  SIZE /s/BY [0-9.]*/BY 150.000/' -e '/PIN axi_araddr\[1\]$$/,/END axi_araddr\[1\]$$/d' \
	  -e '/PIN axi_araddr\[0\]$$/,/END axi_araddr\[0\]$$/s/RECT .*/RECT  0 4.032 0.084 4.056 ;/' \
	  -e '/^    LAYER M3 ;/{N;d}' -e 's/RECT  0.064 0 0.160 /RECT  0.000 0 0.160 /' -e '/RECT  0.256 0 0.352 /d' \
	  $(HANDOFF_BASE).lef > $(HANDOFF_BROKEN)/$(HANDOFF_TOP).lef
	@test $$(diff $(HANDOFF_BASE).lef $(HANDOFF_BROKEN)/$(HANDOFF_TOP).lef | grep -c '^[<>]') -eq 17 \
	  || { echo "handoff-broken: the faults were not all planted in the abstract"; exit 1; }
	@! $(MAKE) --no-print-directory handoff-broken-lef
	@for fault in $(HANDOFF_BROKEN_LEF_FAULTS); do grep -q "FAIL  lef $$fault:" $(HANDOFF_LOGS)/broken_lef.log \
	  || { echo "handoff-broken: the abstract check missed the fault in $$fault"; exit 1; }; done
	@echo "handoff-broken: the abstract check failed as it must"
	@tail -n +2 $(HANDOFF_WORK)/untimed_ss.txt > $(HANDOFF_BROKEN)/untimed_ss.txt
	@! $(MAKE) --no-print-directory handoff-broken-lib
	@grep -q 'FAIL  lib $(HANDOFF_TOP)_ff ports' $(HANDOFF_LOGS)/broken_lib.log \
	  && grep -q 'FAIL  lib $(HANDOFF_TOP)_ff untimed' $(HANDOFF_LOGS)/broken_lib.log \
	  || { echo "handoff-broken: the model check missed a fault"; exit 1; }
	@echo "handoff-broken: the model check failed as it must"
	@{ cat $(HANDOFF_WORK)/model_timing_ss.sdc; echo 'set_clock_uncertainty -setup 400.0000 clk_core'; \
	  echo 'set_clock_uncertainty -hold 400.0000 clk_core'; } > $(HANDOFF_BROKEN)/model_timing_ss.sdc
	@! $(MAKE) --no-print-directory handoff-broken-model
	@grep -q 'FAIL  model $(HANDOFF_TOP)_ss setup slack' $(HANDOFF_LOGS)/broken_model.log \
	  && grep -q 'FAIL  model $(HANDOFF_TOP)_ss hold slack' $(HANDOFF_LOGS)/broken_model.log \
	  || { echo "handoff-broken: the model timing missed a fault"; exit 1; }
	@echo "handoff-broken: the model timing failed as it must"
	@touch $(HANDOFF_BROKEN)/empty.tcl
	@{ cat $(HANDOFF_BASE)_func.sdc; echo 'source $(HANDOFF_BROKEN)/empty.tcl'; \
	  echo 'set_load -pin_load 3.0000 [get_ports {core8_rsp_valid}]'; \
	  echo 'set_clock_uncertainty -setup 40.0000 clk_core'; echo 'set_clock_uncertainty -hold 40.0000 clk_core'; } \
	  > $(HANDOFF_BROKEN)/func.sdc
	@! $(MAKE) --no-print-directory handoff-broken-sdc
	@for fault in $(HANDOFF_BROKEN_SDC_FAULTS); do grep -q "FAIL  sdc func ss $${fault/_/ }:" $(HANDOFF_LOGS)/broken_sdc.log \
	  || { echo "handoff-broken: the SDC check missed the fault in $$fault"; exit 1; }; done
	@echo "handoff-broken: the SDC check failed as it must"
	@{ cat $(HANDOFF_BASE)_shift.sdc; echo 'set_case_analysis 0 [get_ports {clk_reg}]'; } > $(HANDOFF_BROKEN)/shift.sdc
	@! $(MAKE) --no-print-directory handoff-broken-shift
	@grep -q "FAIL  sdc shift ss unclocked:" $(HANDOFF_LOGS)/broken_shift.log \
	  || { echo "handoff-broken: the SDC check missed the unclocked registers"; exit 1; }
	@echo "handoff-broken: the shift SDC check failed as it must"

handoff-broken-lef:
	$(call handoff_lef_check,$(HANDOFF_BROKEN)/$(HANDOFF_TOP).lef,$(HANDOFF_LOGS)/broken_lef.log)

handoff-broken-lib:
	$(call handoff_lib_check,$(HANDOFF_BASE)_ff.lib,ss,$(HANDOFF_LOGS)/broken_lib.log,$(HANDOFF_BROKEN)/untimed_ss.txt)

handoff-broken-model:
	$(call handoff_model_timing,$(HANDOFF_BASE)_ss.lib,$(HANDOFF_BROKEN)/model_timing_ss.sdc,$(HANDOFF_LOGS)/broken_model.log,ss)

handoff-broken-sdc:
	$(call handoff_sdc_check,$(HANDOFF_BROKEN)/func.sdc,func,ss,$(HANDOFF_LOGS)/broken_sdc.log)

handoff-broken-shift:
	$(call handoff_sdc_check,$(HANDOFF_BROKEN)/shift.sdc,shift,ss,$(HANDOFF_LOGS)/broken_shift.log)

.PHONY: handoff handoff-broken $(HANDOFF_BROKEN_CHECKS) $(HANDOFF_CHECKS)
