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
	$(call prove_layout_equal,$(VERIF_DIR)/equiv/layout,$(LAYOUT_NETLIST))
	@test $$(cat $(VERIF_DIR)/equiv/layout/status) -eq 0 && test $$(cat $(VERIF_DIR)/equiv/layout/copies/status) -eq 0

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

# Show the second step failing on a copy of a clock gate with another enable
EQUIV_COPIES_BROKEN = $(VERIF_DIR)/equiv_copies_broken
equiv-copies-broken: $(LAYOUT_NETLIST)
	@mkdir -p $(EQUIV_COPIES_BROKEN)
	@python3 tests/fold_gate_copies.py --fault $(LAYOUT_NETLIST) $(EQUIV_COPIES_BROKEN)/faulty.v
	$(call prove_layout_equal,$(EQUIV_COPIES_BROKEN)/proof,$(EQUIV_COPIES_BROKEN)/faulty.v)
	@test $$(cat $(EQUIV_COPIES_BROKEN)/proof/copies/status) -eq 1 \
	  || { echo "equiv-copies-broken: the second step did not end as not equivalent"; exit 1; }
	@echo "equiv-copies-broken: the check failed as it must"

.PHONY: reset-x reset-x-rtl reset-x-synth reset-x-layout reset-x-broken scan-shift scan-shift-broken \
  equiv equiv-layout equiv-broken equiv-copies-broken

# Mutant survivors
# Each survivor of the sign-off's mutant check is applied to a copy of the
# RTL, and every bench run is repeated on the copy and on the frozen RTL with
# an output trace and monitors bound in. Mutant 10 may move the req_ready
# and responses of bank 2 by a cycle and reorder responses in the runs named
# here, which the interface allows, so those runs need only pass the bench.
# Patches 8, 10, 27 and 93 keep their numbers from an older draw of the
# check, and the design review gives their numbers in the current one.
SURVIVOR_DIR = build/mutant_survivors
SURVIVORS = 8 10 27 93 110
SURVIVOR_MAY_DIFFER = 10:workload 10:random,seed=1 10:core_reset 10:reg_reset 10:flush 10:errors \
  10:review_refill,response_backlog
SURVIVOR_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SURVIVOR_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  $(CLOCK_GATE_MODEL) tests/mutants/output_trace.sv tests/mutants/survivor_monitors.sv
SURVIVOR_SCRIPT = python3 tests/mutants/survivors.py
SURVIVOR_JUDGE = $(SURVIVOR_SCRIPT) judge $(SURVIVOR_DIR) --runs $(SURVIVOR_DIR)/runs.txt --top rtl/humenne_l1d.sv

# Caught mutant and planted faults of the failing demonstration
# Mutant 6 of the same draw changes the outputs, and each fault makes one
# monitor count the event that it forbids.
SURVIVOR_BROKEN = 6
SURVIVOR_FAULTS = fault_8_edge:8:changed_before_edge fault_8_arrival:8:written_on_arrival fault_10:10:issued_behind \
  fault_27:27:read_inactive fault_93:93:ready_outside_stream fault_110:110:used_stale
survivor_fault_name = $(word 1,$(subst :, ,$(1)))

# List the bench runs and make sure that rtl/ is the committed RTL
survivor-prepare:
	@mkdir -p $(SURVIVOR_DIR)
	@git diff --quiet HEAD -- rtl || { echo "mutant-survivors: rtl/ has changes that are not committed"; exit 1; }
	@$(SURVIVOR_SCRIPT) runs design.json > $(SURVIVOR_DIR)/runs.txt
	@echo "mutant-survivors: RTL of commit $$(git rev-parse --short HEAD), $$(wc -l < $(SURVIVOR_DIR)/runs.txt)" \
	  "bench runs at the lengths the bench sets: $$(cut -f1 $(SURVIVOR_DIR)/runs.txt | paste -sd' ')"

# Run every bench run on one RTL: $(call survivor_runs,FOLDER,RTL_FILES)
define survivor_runs
	@start=$$(date +%s); \
	while IFS=$$'\t' read -r name plusargs; do \
	  folder=$(SURVIVOR_DIR)/$(1)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  $(call simulate_bench,$(SURVIVOR_BENCH_TOP),$(2) $(SURVIVOR_BENCH),$$plusargs +trace=$$folder/trace,$$folder/sim.log); \
	  echo $$? > $$folder/status; \
	  echo "mutant-survivors: $(1), $$name: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $$folder/sim.log || echo 'no bench verdict')," \
	    "exit status $$(cat $$folder/status)"; \
	done < $(SURVIVOR_DIR)/runs.txt; \
	echo "mutant-survivors: $(1) took $$(( $$(date +%s) - start )) s"
endef

survivor-runs-frozen: survivor-prepare
	$(call survivor_runs,frozen,$(RTL_FILES))

# Apply one patch of tests/mutants/ to a copy of the RTL and run the bench on it
SURVIVOR_VARIANTS = $(SURVIVORS:%=mutant_%) mutant_$(SURVIVOR_BROKEN) \
  $(foreach fault,$(SURVIVOR_FAULTS),$(call survivor_fault_name,$(fault)))
$(SURVIVOR_VARIANTS:%=survivor-runs-%): survivor-runs-%: survivor-prepare
	@rm -rf $(SURVIVOR_DIR)/$* && mkdir -p $(SURVIVOR_DIR)/$*
	@cp -r rtl $(SURVIVOR_DIR)/$*/rtl
	@patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(SURVIVOR_DIR)/$* -i $(abspath tests/mutants/$*.patch) \
	  || { echo "mutant-survivors: tests/mutants/$*.patch does not apply to rtl/"; exit 1; }
	@echo "mutant-survivors: $$(head -1 tests/mutants/$*.patch)," \
	  "applied to $(SURVIVOR_DIR)/$*/rtl, where $$(diff -r rtl $(SURVIVOR_DIR)/$*/rtl | grep -c '^>') lines differ"
	$(call survivor_runs,$*,$(subst rtl/,$(SURVIVOR_DIR)/$*/rtl/,$(RTL_FILES)))

# Compare every survivor with the frozen RTL and judge it
mutant-survivors: survivor-prepare survivor-runs-frozen $(SURVIVORS:%=survivor-runs-mutant_%)
	@$(SURVIVOR_JUDGE) --mutants $(SURVIVORS) $(addprefix --may-differ ,$(SURVIVOR_MAY_DIFFER)) | tee $(SURVIVOR_DIR)/verdict.txt; \
	  exit $${PIPESTATUS[0]}

# Show the comparison failing on a caught mutant and each monitor on its fault
mutant-survivors-broken: survivor-prepare survivor-runs-frozen survivor-runs-mutant_$(SURVIVOR_BROKEN) \
  $(foreach fault,$(SURVIVOR_FAULTS),survivor-runs-$(call survivor_fault_name,$(fault)))
	@$(SURVIVOR_JUDGE) --mutants $(SURVIVOR_BROKEN) > $(SURVIVOR_DIR)/broken.txt; echo $$? > $(SURVIVOR_DIR)/broken.status
	@cat $(SURVIVOR_DIR)/broken.txt
	@test $$(cat $(SURVIVOR_DIR)/broken.status) -eq 1 \
	  && grep -q '^mutant $(SURVIVOR_BROKEN): .* outputs differ .* where the review says they do not$$' $(SURVIVOR_DIR)/broken.txt \
	  || { echo "mutant-survivors-broken: the comparison did not find the outputs of mutant $(SURVIVOR_BROKEN) changed"; exit 1; }
	@echo "mutant-survivors-broken: the comparison failed on mutant $(SURVIVOR_BROKEN) as it must"
	@for fault in $(SURVIVOR_FAULTS); do \
	  IFS=: read -r name monitor counter <<< "$$fault"; \
	  $(SURVIVOR_SCRIPT) fires $(SURVIVOR_DIR)/$$name --runs $(SURVIVOR_DIR)/runs.txt --monitor $$monitor --counter $$counter \
	    || { echo "mutant-survivors-broken: monitor $$monitor did not fire on $$name"; exit 1; }; \
	done
	@echo "mutant-survivors-broken: every monitor fired on its fault as it must"

# Runs of one target go one after another, to keep to the simulator's threads
.NOTPARALLEL: mutant-survivors mutant-survivors-broken

.PHONY: survivor-prepare survivor-runs-frozen $(SURVIVOR_VARIANTS:%=survivor-runs-%) mutant-survivors mutant-survivors-broken

# Stale macro reads
# The macros' clocks are gated by their chip enables, so the models' read
# data no longer turns unknown after an idle edge. A monitor bound into every
# bank instead counts each use of tag or data read data whose previous edge
# was not a read of the same address, and each use of a kept tag word whose
# set was written since its last read.
STALE_READ_DIR = build/stale_reads
STALE_READ_BENCH = $(filter-out tests/mutants/%,$(SURVIVOR_BENCH)) tests/stale_read_monitor.sv
STALE_READ_BROKEN = $(STALE_READ_DIR)/broken
STALE_KEPT_BROKEN = $(STALE_READ_DIR)/kept_broken
NUM_BANKS := $(shell sed -nE 's/^ *parameter int NUM_BANKS = ([0-9]+);.*/\1/p' rtl/humenne_l1d_pkg.sv)

# Run every bench run on one RTL: $(call stale_read_runs,FOLDER,RTL_FILES)
# Each run leaves a line in FOLDER/results.txt with its name, exit status,
# bench verdict, banks reported, uses and stale uses of tags and of rows.
define stale_read_runs
	@mkdir -p $(1)
	@$(SURVIVOR_SCRIPT) runs design.json > $(1)/runs.txt
	@echo "stale-reads: $$(wc -l < $(1)/runs.txt) bench runs on $(if $(filter rtl/%,$(2)),the RTL of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl || echo ' with changes'),$(dir $(lastword $(2)))), logs in $(1)"
	@rm -f $(1)/results.txt; start=$$(date +%s); \
	while IFS=$$'\t' read -r name plusargs; do \
	  folder=$(1)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  $(call simulate_bench,$(SURVIVOR_BENCH_TOP),$(2) $(STALE_READ_BENCH),$$plusargs,$$folder/sim.log); \
	  status=$$?; \
	  verdict=$$(grep -m1 -oE '^BENCH (PASS|FAIL)' $$folder/sim.log | cut -d' ' -f2); \
	  awk -v name=$$name -v status=$$status -v verdict=$${verdict:-NONE} \
	    '/^stale_read_monitor: bank / { banks++; tag += $$11; tag_stale += $$13; row += $$15; row_stale += $$17 } \
	     END { print name, status, verdict, banks + 0, tag + 0, tag_stale + 0, row + 0, row_stale + 0 }' \
	    $$folder/sim.log >> $(1)/results.txt; \
	  tail -1 $(1)/results.txt | { read -r name status verdict banks tag tag_stale row row_stale; \
	    echo "stale-reads: $$name: bench $$verdict, exit status $$status, $$banks banks," \
	      "$$tag tag uses with $$tag_stale stale, $$row row uses with $$row_stale stale"; }; \
	done < $(1)/runs.txt; \
	echo "stale-reads: $$(wc -l < $(1)/results.txt) runs took $$(( $$(date +%s) - start )) s"
endef

# A run passes with exit status 0, a bench pass, a report from every bank,
# some uses of both macros and no stale use.
stale_read_failures = awk -v runs=$$(wc -l < $(1)/runs.txt) -v banks=$(NUM_BANKS) \
  '$$2 != 0 || $$3 != "PASS" || $$4 != banks || $$5 == 0 || $$7 == 0 || $$6 != 0 || $$8 != 0 { failed++ } \
   END { if (NR != runs) failed += runs - NR; print failed + 0 }' $(1)/results.txt

stale-reads:
	$(call stale_read_runs,$(STALE_READ_DIR)/rtl,$(RTL_FILES))
	@failed=$$($(call stale_read_failures,$(STALE_READ_DIR)/rtl)); \
	  awk '{ tag += $$5; row += $$7 } END { printf "stale-reads: %d tag uses and %d row uses checked\n", tag, row }' \
	    $(STALE_READ_DIR)/rtl/results.txt; \
	  test "$$failed" = 0 || { echo "stale-reads: $$failed runs failed"; exit 1; }
	@echo "stale-reads: every run passed with no stale use"

# Show the check failing on a copy of the RTL whose tag reads and loads skip
# the macro read of the set or row read just before
# The bench passes every run of this copy, because the gated macros hold the
# read data, so only the monitor can fail it.
stale-reads-broken:
	@rm -rf $(STALE_READ_BROKEN) && mkdir -p $(STALE_READ_BROKEN)
	@cp -r rtl $(STALE_READ_BROKEN)/rtl
	@patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(STALE_READ_BROKEN) -i $(abspath tests/cases/stale_read.patch) \
	  || { echo "stale-reads-broken: tests/cases/stale_read.patch does not apply to rtl/"; exit 1; }
	@echo "stale-reads-broken: $$(head -1 tests/cases/stale_read.patch)"
	$(call stale_read_runs,$(STALE_READ_BROKEN),$(subst rtl/,$(STALE_READ_BROKEN)/rtl/,$(RTL_FILES)))
	@for macro in tag data; do grep -h -m1 "stale_read_monitor: .* uses $$macro read data" $(STALE_READ_BROKEN)/*/sim.log | head -1; done
	@failed=$$($(call stale_read_failures,$(STALE_READ_BROKEN))); echo "stale-reads-broken: $$failed runs failed"; \
	  awk '{ tag += $$6; row += $$8 } END { printf "stale-reads-broken: %d stale tag uses and %d stale row uses\n", tag, row; \
	    exit !(tag > 0 && row > 0) }' $(STALE_READ_BROKEN)/results.txt \
	  || { echo "stale-reads-broken: the monitor did not flag stale uses of both macros"; exit 1; }
	@echo "stale-reads-broken: the check failed as it must"

# Show the check failing on a copy of the RTL whose kept tag word outlives
# a write of the macro
# The bench fails on this copy too; the check must flag the kept word.
stale-reads-kept-broken:
	@rm -rf $(STALE_KEPT_BROKEN) && mkdir -p $(STALE_KEPT_BROKEN)
	@cp -r rtl $(STALE_KEPT_BROKEN)/rtl
	@patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(STALE_KEPT_BROKEN) -i $(abspath tests/cases/stale_kept.patch) \
	  || { echo "stale-reads-kept-broken: tests/cases/stale_kept.patch does not apply to rtl/"; exit 1; }
	@echo "stale-reads-kept-broken: $$(head -1 tests/cases/stale_kept.patch)"
	$(call stale_read_runs,$(STALE_KEPT_BROKEN),$(subst rtl/,$(STALE_KEPT_BROKEN)/rtl/,$(RTL_FILES)))
	@grep -h -m1 "stale_read_monitor: .* uses a kept tag word" $(STALE_KEPT_BROKEN)/*/sim.log | head -1
	@awk '{ tag += $$6 } END { printf "stale-reads-kept-broken: %d stale tag uses\n", tag; exit !(tag > 0) }' \
	    $(STALE_KEPT_BROKEN)/results.txt \
	  || { echo "stale-reads-kept-broken: the monitor did not flag a stale kept word"; exit 1; }
	@echo "stale-reads-kept-broken: the check failed as it must"

.NOTPARALLEL: stale-reads stale-reads-broken stale-reads-kept-broken

.PHONY: stale-reads stale-reads-broken stale-reads-kept-broken

# Register block alone
# Writes acknowledged with zero data, and core and register resets that start
# inside an access, with the flops that the reset reaches late held at their
# old value for one edge, as a clock edge inside the skew window would leave
# them. A zero-delay run of the whole block cannot place an edge there.
REG_BLOCK_FILES = rtl/humenne_l1d_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv
REG_BLOCK_DIR = $(VERIF_DIR)/reg_block

define reg_block_run
	@mkdir -p $(REG_BLOCK_DIR)/$(1)
	@echo "reg-block: $(2), log in $(REG_BLOCK_DIR)/$(1)/sim.log"
	@$(call simulate,reg_block_tb,$(REG_BLOCK_FILES) $(2) tests/reg_block_tb.sv,$(REG_BLOCK_DIR)/$(1)/sim.log); \
	  echo $$? > $(REG_BLOCK_DIR)/$(1)/status
	@grep -E '^(FAIL|REG BLOCK|[0-9]+ failures)' $(REG_BLOCK_DIR)/$(1)/sim.log | tail -8 || true
endef

reg-block:
	$(call reg_block_run,rtl,rtl/reg_block.sv)
	@test $$(cat $(REG_BLOCK_DIR)/rtl/status) -eq 0 && grep -qx 'REG BLOCK PASS' $(REG_BLOCK_DIR)/rtl/sim.log \
	  || { echo "reg-block: failed, log in $(REG_BLOCK_DIR)/rtl/sim.log"; exit 1; }

# Show the check failing on the register block before its reset and
# read-data mends
reg-block-broken:
	@mkdir -p $(REG_BLOCK_DIR)/broken
	@cp rtl/reg_block.sv $(REG_BLOCK_DIR)/broken/reg_block.sv
	@patch -s -d $(REG_BLOCK_DIR)/broken -p0 < tests/cases/reg_reset_data.patch \
	  || { echo "reg-block-broken: the patch does not apply"; exit 1; }
	$(call reg_block_run,broken,$(REG_BLOCK_DIR)/broken/reg_block.sv)
	@grep -qx 'REG BLOCK FAIL' $(REG_BLOCK_DIR)/broken/sim.log \
	  || { echo "reg-block-broken: the check did not fail"; exit 1; }
	@echo "reg-block-broken: the check failed as it should"

.PHONY: reg-block reg-block-broken
