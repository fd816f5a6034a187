# Project checks beside the sign-off

include tools/verif.mk

VERIF_DIR = build/verif
MACRO_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv
CLOCK_GATE_MODEL = tb/models/ICGx1_ASAP7_75t_R.sv
SCAN_CHAINS = 17

# Last layout database of the flow
FLOW_STAGES = place cts route final
FLOW_DB ?= $(lastword $(wildcard $(FLOW_STAGES:%=build/flow/%.odb)))
LAYOUT_NETLIST = $(VERIF_DIR)/layout/humenne_l1d.v
SCAN_NETLIST ?= $(LAYOUT_NETLIST)

# Write the netlist of the last layout
$(LAYOUT_NETLIST): FORCE
	@test -n "$(FLOW_DB)" || { echo "no layout database $(FLOW_STAGES:%=build/flow/%.odb)"; exit 1; }
	@mkdir -p $(@D)
	@echo "writing $@ from $(FLOW_DB)"
	@$(call write_layout_netlist,$(FLOW_DB),$@,$(@D)/write.log) || { tail -20 $(@D)/write.log; exit 1; }

# Map a netlist onto the RVT cell models
# The kit's Verilog covers RVT alone, and the three threshold voltages share
# their logic.
map_cells = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

# Judge a reset run by its exit status and last line
define judge_reset_run
	@grep -E '^(reset_x:|RESET-X)' $(1)/sim.log || true
	@test $$(cat $(1)/status) -eq 0 && grep -qx 'RESET-X PASS' $(1)/sim.log \
	  || { echo "reset-x: failed, log in $(1)/sim.log"; exit 1; }
endef

# Reset from X on the RTL
reset-x-rtl:
	@mkdir -p $(VERIF_DIR)/reset_x/rtl
	@echo "reset-x: RTL, log in $(VERIF_DIR)/reset_x/rtl/sim.log"
	@$(call simulate,reset_x_tb,$(RTL_FILES) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x_tb.sv,$(VERIF_DIR)/reset_x/rtl/sim.log); \
	  echo $$? > $(VERIF_DIR)/reset_x/rtl/status
	$(call judge_reset_run,$(VERIF_DIR)/reset_x/rtl)

# Reset from X on a netlist
define reset_netlist_run
	@test -d $(KIT_VERILOG) || { echo "reset-x: no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(VERIF_DIR)/reset_x/$(1)
	@echo "reset-x: $(2), log in $(VERIF_DIR)/reset_x/$(1)/sim.log"
	@$(call map_cells,$(2),$(VERIF_DIR)/reset_x/$(1)/humenne_l1d.v)
	@$(call simulate_netlist,reset_x_tb,$(VERIF_DIR)/reset_x/$(1)/humenne_l1d.v $(MACRO_MODELS) tests/reset_x_tb.sv,$(VERIF_DIR)/reset_x/$(1)/sim.log); \
	  echo $$? > $(VERIF_DIR)/reset_x/$(1)/status
	$(call judge_reset_run,$(VERIF_DIR)/reset_x/$(1))
endef

reset-x-synth: $(SYNTH_NETLIST)
	$(call reset_netlist_run,synth,$(SYNTH_NETLIST))

reset-x-layout: $(LAYOUT_NETLIST)
	$(call reset_netlist_run,layout,$(LAYOUT_NETLIST))

reset-x: reset-x-rtl reset-x-synth

# Show the reset check failing on a unit with one reset removed
# The copy of the core port never resets its read pointer, so its head turns
# unknown at the first request.
RESET_X_BROKEN = $(VERIF_DIR)/reset_x/broken
reset-x-broken:
	@mkdir -p $(RESET_X_BROKEN)
	@sed -f tests/cases/reset_removed.sed rtl/core_port.sv > $(RESET_X_BROKEN)/core_port.sv
	@test $$(diff rtl/core_port.sv $(RESET_X_BROKEN)/core_port.sv | grep -c '^<') -eq 1 \
	  || { echo "reset-x-broken: the reset of read_pointer was not found exactly once"; exit 1; }
	@echo "reset-x-broken: RTL with $(RESET_X_BROKEN)/core_port.sv, log in $(RESET_X_BROKEN)/sim.log"
	@$(call simulate,reset_x_tb,$(subst rtl/core_port.sv,$(RESET_X_BROKEN)/core_port.sv,$(RTL_FILES)) \
	  $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x_tb.sv,$(RESET_X_BROKEN)/sim.log) || true
	@grep -E '^(reset_x:.*unknown|RESET-X)' $(RESET_X_BROKEN)/sim.log | head -8
	@grep -q 'req_ready is unknown' $(RESET_X_BROKEN)/sim.log && grep -qx 'RESET-X FAIL' $(RESET_X_BROKEN)/sim.log \
	  || { echo "reset-x-broken: the check did not find the missing reset"; exit 1; }
	@echo "reset-x-broken: the check failed as it must"

# Shift through every chain of a stitched netlist
define scan_shift_run
	@test -s $(2) || { echo "scan-shift: no netlist $(2)"; exit 1; }
	@test -d $(KIT_VERILOG) || { echo "scan-shift: no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(1)
	@echo "scan-shift: tracing the chains of $(2)"
	@tclsh tests/scan_chains.tcl $(2) $(SCAN_CHAINS) $(1)/chains.f > $(1)/chains.log; \
	  echo $$? > $(1)/chains.status; grep -v ' has ' $(1)/chains.log
	@echo "scan-shift: simulating, log in $(1)/sim.log"
	@$(call map_cells,$(2),$(1)/humenne_l1d.v)
	@$(call simulate_netlist,scan_shift_tb,$(1)/humenne_l1d.v $(MACRO_MODELS) tests/scan_shift_tb.sv,$(1)/sim.log,$(1)/chains.f); \
	  echo $$? > $(1)/status
	@grep -E '^(scan_shift:|SCAN-SHIFT)' $(1)/sim.log || true
endef

scan-shift: $(SCAN_NETLIST)
	$(call scan_shift_run,$(VERIF_DIR)/scan_shift,$(SCAN_NETLIST))
	@test $$(cat $(VERIF_DIR)/scan_shift/chains.status) -eq 0 && test $$(cat $(VERIF_DIR)/scan_shift/status) -eq 0 \
	  && grep -qx 'SCAN-SHIFT PASS' $(VERIF_DIR)/scan_shift/sim.log || { echo "scan-shift: failed"; exit 1; }

# Show the scan check failing on a netlist with one scan input moved
scan-shift-broken: $(SCAN_NETLIST)
	@mkdir -p $(VERIF_DIR)/scan_shift_broken
	@tclsh tests/move_scan_input.tcl $(SCAN_NETLIST) $(VERIF_DIR)/scan_shift_broken/moved.v
	$(call scan_shift_run,$(VERIF_DIR)/scan_shift_broken,$(VERIF_DIR)/scan_shift_broken/moved.v)
	@grep -qx 'SCAN-SHIFT FAIL' $(VERIF_DIR)/scan_shift_broken/sim.log \
	  || { echo "scan-shift-broken: the simulation did not find the moved scan input"; exit 1; }
	@echo "scan-shift-broken: the check failed as it must"

# Prove the netlists equal to the RTL
equiv: $(SYNTH_NETLIST)
	$(call prove_equal,$(VERIF_DIR)/equiv/synth,$(SYNTH_NETLIST))
	@test $$(cat $(VERIF_DIR)/equiv/synth/status) -eq 0

equiv-layout: $(LAYOUT_NETLIST)
	$(call prove_equal,$(VERIF_DIR)/equiv/layout,$(LAYOUT_NETLIST))
	@test $$(cat $(VERIF_DIR)/equiv/layout/status) -eq 0

# Show the proof failing on a netlist with two outputs swapped
EQUIV_BROKEN = $(VERIF_DIR)/equiv_broken
equiv-broken: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_BROKEN)
	@sed -f tests/cases/swapped_outputs.sed $(SYNTH_NETLIST) > $(EQUIV_BROKEN)/swapped.v
	@! cmp -s $(SYNTH_NETLIST) $(EQUIV_BROKEN)/swapped.v || { echo "equiv-broken: nothing was swapped"; exit 1; }
	$(call prove_equal,$(EQUIV_BROKEN)/proof,$(EQUIV_BROKEN)/swapped.v)
	@test $$(cat $(EQUIV_BROKEN)/proof/status) -eq 1 \
	  || { echo "equiv-broken: the proof did not end as not equivalent"; exit 1; }
	@echo "equiv-broken: the check failed as it must"

.PHONY: reset-x reset-x-rtl reset-x-synth reset-x-layout reset-x-broken scan-shift scan-shift-broken \
  equiv equiv-layout equiv-broken
