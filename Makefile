# Humenne-L1D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/humenne_l1d.toml
SIGNOFF_JOBS ?= 5
# Cores of the sign-off's routing and slack checks in CI, which run alone
ROUTED_JOBS ?= 8
# SIGNOFF_FLAGS=--record makes the whole sign-off write runs/signoff.csv
SIGNOFF_FLAGS ?=
FLOW_DIR ?= build/flow
PYTHON_EXE ?= /opt/eda/bin/python3
LAYOUT_DIR = $(FLOW_DIR)

include tools/tools.mk
include tests/tests.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include model/model.mk

# Reduced stack
stack: build/platform/asap7_m7/reduced_stack.log

build/platform/asap7_m7/reduced_stack.log: scripts/reduced_stack.py
	python3 scripts/reduced_stack.py --out build/platform/asap7_m7

# Function checks of the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Constraints and taps on the placed design
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out build/signoff/early

# Placement, macros and supplies of the placed design
placed-checks: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -D layout=$(FLOW_DIR)/place --only placement,macros,grid --out build/signoff/placed

# Router violations, unrouted nets and slack of the routed design
routed-checks: $(FLOW_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(ROUTED_JOBS) --only routing,slack --out build/signoff/routed

# Feed points of the sign-off configuration
# The grid stage writes them, and the configuration must hold the same.
sources: $(FLOW_DIR)/grid.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/power_sources.toml $(SIGNOFF_CONFIG) --write

check-sources: $(FLOW_DIR)/grid.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/power_sources.toml $(SIGNOFF_CONFIG)

check-sources-broken: $(FLOW_DIR)/grid.odb
	@mkdir -p build/faults
	sed '0,/\["M7", [0-9.]*, /s//["M7", 1.000, /' $(SIGNOFF_CONFIG) > build/faults/moved_source.toml
	! python3 scripts/power_sources.py $(FLOW_DIR)/power_sources.toml build/faults/moved_source.toml

# Static IR drop of the placed design with the grid's feed points
# Cell powers come from a whole sign-off's power table, scaled to its total,
# since the placed design has no clock tree yet. GRID_IR_INSTANCES names that
# sign-off's instance table, whose powers replace the means for the instances
# that it names. GRID_IR_CURRENT=macros or cells keeps one part of the
# current, and GRID_IR_BOXES (x0 y0 x1 y1 in um, one or more boxes) with
# GRID_IR_BOX_SCALE scales the standard cells there.
GRID_IR_POWER ?= runs/power/cell_power.tsv
GRID_IR_INSTANCES ?=
GRID_IR_DB ?= $(FLOW_DIR)/place.odb
GRID_IR_SOURCES ?= $(FLOW_DIR)/power_sources.toml
GRID_IR_OUT ?= build/grid_ir/place
GRID_IR_CURRENT ?= all
GRID_IR_BOXES ?=
GRID_IR_BOX_SCALE ?= 1
grid-ir: $(GRID_IR_DB)
	@mkdir -p $(GRID_IR_OUT)
	@GRID_IR_DB=$(GRID_IR_DB) GRID_IR_POWER=$(GRID_IR_POWER) GRID_IR_INSTANCES=$(GRID_IR_INSTANCES) GRID_IR_SOURCES=$(GRID_IR_SOURCES) \
	  GRID_IR_OUT=$(GRID_IR_OUT) GRID_IR_CURRENT=$(GRID_IR_CURRENT) GRID_IR_BOXES="$(GRID_IR_BOXES)" \
	  GRID_IR_BOX_SCALE=$(GRID_IR_BOX_SCALE) $(PNR_ANALYSIS) scripts/grid_ir.tcl > $(GRID_IR_OUT)/log 2>&1; \
	  status=$$?; grep '^grid_ir' $(GRID_IR_OUT)/log; exit $$status

# Channels between the data macros, over the macro row
GRID_IR_BOXES_channel01 = 18.88 34.56 78.86 118.56
GRID_IR_BOXES_channel23 = 112.30 34.56 172.28 118.56
GRID_IR_BOXES_channel45 = 205.72 34.56 265.70 118.56
GRID_IR_BOXES_channel67 = 299.14 34.56 359.12 118.56
GRID_IR_BOXES_centre = $(GRID_IR_BOXES_channel23) $(GRID_IR_BOXES_channel45)
GRID_IR_REGIONS = centre channel01 channel23 channel45 channel67

# Split the drop into the macros' and the cells' parts, and cut each region
# GRID_IR_SIGNOFF_MV (such as VDD=20.0 VSS=19.9) adds the sign-off's fall in
# proportion to the targets.
GRID_IR_SPLIT_OUT ?= build/grid_ir/split
GRID_IR_SIGNOFF_MV ?=
GRID_IR_SPLIT = $(PYTHON_EXE) scripts/ir_split.py
grid-ir-split: $(GRID_IR_DB)
	$(MAKE) grid-ir GRID_IR_CURRENT=all GRID_IR_OUT=$(GRID_IR_SPLIT_OUT)/all
	$(MAKE) grid-ir GRID_IR_CURRENT=macros GRID_IR_OUT=$(GRID_IR_SPLIT_OUT)/macros
	$(MAKE) grid-ir GRID_IR_CURRENT=cells GRID_IR_OUT=$(GRID_IR_SPLIT_OUT)/cells
	$(foreach region,$(GRID_IR_REGIONS),$(MAKE) grid-ir GRID_IR_CURRENT=cells GRID_IR_BOXES="$(GRID_IR_BOXES_$(region))" \
	  GRID_IR_BOX_SCALE=0 GRID_IR_OUT=$(GRID_IR_SPLIT_OUT)/$(region) &&) true
	set -o pipefail; $(GRID_IR_SPLIT) --all $(GRID_IR_SPLIT_OUT)/all --macros $(GRID_IR_SPLIT_OUT)/macros \
	  --cells $(GRID_IR_SPLIT_OUT)/cells $(foreach region,$(GRID_IR_REGIONS),--region $(region)=$(GRID_IR_SPLIT_OUT)/$(region)) --rest centre \
	  $(addprefix --signoff-mv ,$(GRID_IR_SIGNOFF_MV)) | tee $(GRID_IR_SPLIT_OUT)/split.txt

# Show the analysis, its split and the strap script failing on bad settings,
# a short line of an instance table and a cut voltage file
# The last fault needs the folders of an earlier make grid-ir-split.
GRID_IR_FAULTS = build/faults/grid_ir
grid-ir-broken: $(GRID_IR_DB)
	@rm -rf $(GRID_IR_FAULTS) && mkdir -p $(GRID_IR_FAULTS)/cut
	! $(MAKE) grid-ir GRID_IR_CURRENT=both GRID_IR_OUT=$(GRID_IR_FAULTS)/current
	grep '^grid_ir: FAIL GRID_IR_CURRENT is both' $(GRID_IR_FAULTS)/current/log
	! $(MAKE) grid-ir GRID_IR_CURRENT=cells GRID_IR_BOXES="112.30 34.56 172.28" GRID_IR_BOX_SCALE=0 GRID_IR_OUT=$(GRID_IR_FAULTS)/box
	grep '^grid_ir: FAIL GRID_IR_BOXES holds 3 numbers' $(GRID_IR_FAULTS)/box/log
	! $(MAKE) grid-ir GRID_IR_CURRENT=macros GRID_IR_BOXES="$(GRID_IR_BOXES_centre)" GRID_IR_BOX_SCALE=0 GRID_IR_OUT=$(GRID_IR_FAULTS)/macros
	grep '^grid_ir: FAIL GRID_IR_BOX_SCALE scales standard cells' $(GRID_IR_FAULTS)/macros/log
	! $(MAKE) grid-ir GRID_IR_CURRENT=cells GRID_IR_BOXES="380 0 400 20" GRID_IR_BOX_SCALE=0 GRID_IR_OUT=$(GRID_IR_FAULTS)/outside
	grep '^grid_ir: FAIL no standard cell lies in GRID_IR_BOXES' $(GRID_IR_FAULTS)/outside/log
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_one\tINVx1_ASAP7_75t_R\t1e-6\n' > $(GRID_IR_FAULTS)/instances.tsv
	! $(MAKE) grid-ir GRID_IR_INSTANCES=$(GRID_IR_FAULTS)/instances.tsv GRID_IR_OUT=$(GRID_IR_FAULTS)/instances
	grep '^grid_ir: FAIL unparsed line' $(GRID_IR_FAULTS)/instances/log
	cp $(addprefix $(GRID_IR_SPLIT_OUT)/cells/,power.tsv macros.tsv VDD.voltage.csv) $(GRID_IR_FAULTS)/cut/
	head -c -10 $(GRID_IR_SPLIT_OUT)/cells/VSS.voltage.csv > $(GRID_IR_FAULTS)/cut/VSS.voltage.csv
	$(GRID_IR_SPLIT) --all $(GRID_IR_SPLIT_OUT)/all --macros $(GRID_IR_SPLIT_OUT)/macros --cells $(GRID_IR_FAULTS)/cut \
	  > $(GRID_IR_FAULTS)/cut.txt; test $$? -eq 2
	grep '^ir_split: FAIL unparsed line' $(GRID_IR_FAULTS)/cut.txt
	! GRID_STRAPS_DB=$(GRID_IR_DB) GRID_STRAPS_OUT=$(GRID_IR_FAULTS)/straps GRID_STRAPS_M6="112.30 90 172.28" \
	  $(PNR_ANALYSIS) scripts/grid_straps.tcl > $(GRID_IR_FAULTS)/straps.log 2>&1
	grep '^grid_straps: FAIL GRID_STRAPS_M6 holds 3 numbers' $(GRID_IR_FAULTS)/straps.log

# Grid candidate: extra straps on the standing grid, in a folder of its own
# The folder takes the floorplan, the feed points and the grid stamp of
# FLOW_DIR before the straps are drawn, so that make place
# FLOW_DIR=$(GRID_STRAPS_DIR) places the candidate without rebuilding it.
GRID_STRAPS_DIR ?= build/candidate
GRID_STRAPS_M6 ?=
GRID_STRAPS_M7 ?=
grid-straps: $(FLOW_DIR)/grid.odb
	@mkdir -p $(GRID_STRAPS_DIR)
	@cp -p $(addprefix $(FLOW_DIR)/,floorplan.odb floorplan.def floorplan.sha256 power_sources.toml) $(GRID_STRAPS_DIR)/
	@$(MAKE) --no-print-directory $(GRID_STRAPS_DIR)/grid.sha256 FLOW_DIR=$(GRID_STRAPS_DIR)
	@GRID_STRAPS_DB=$(FLOW_DIR)/grid.odb GRID_STRAPS_OUT=$(GRID_STRAPS_DIR) GRID_STRAPS_M6="$(GRID_STRAPS_M6)" \
	  GRID_STRAPS_M7="$(GRID_STRAPS_M7)" $(PNR_ANALYSIS) scripts/grid_straps.tcl > $(GRID_STRAPS_DIR)/grid_straps.log 2>&1; \
	  status=$$?; grep '^grid_straps' $(GRID_STRAPS_DIR)/grid_straps.log; exit $$status

.PHONY: grid-ir grid-ir-split grid-ir-broken grid-straps

# Own checks of the final layout
check-gds: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/final.gds

check-vt: $(FLOW_DIR)/final.gds
	python3 scripts/check_vt_share.py $(FLOW_DIR)/final.v

# Clock tree bounds of release 1.3
# The measure is the flow's clock report of the final repair stage, which
# the timing models and the integration notes carry, with 1 ps of tolerance
# on the mean insertion (the design review, fourth round, U2). The leaf slew
# comes from the repair stage's own report.
CLOCK_REPORT_FINAL = $(LAYOUT_DIR)/reports/clock_eco.txt
CLOCK_REPAIR_REPORT = $(LAYOUT_DIR)/reports/eco.txt
CLOCK_CHECK = python3 scripts/clock_check.py --clock clk_core --skew-ps 80 --mean-ss-ps 543.6 --mean-ff-ps 336.3 \
  --mean-tolerance-ps 1 --port-ff-ps 40 --slew-ps 52
clock-check: $(LAYOUT_DIR)/eco.odb
	$(CLOCK_CHECK) $(CLOCK_REPORT_FINAL) --repair-report $(CLOCK_REPAIR_REPORT)

# Show the clock check failing on a missing report, a line cut short and
# each bound missed
# A copy of the report with the SS skew cut to 62.6 ps passes first, and
# each fault is planted in that copy.
CLOCK_FAULTS = build/faults/clock
clock-check-broken: $(LAYOUT_DIR)/eco.odb
	@rm -rf $(CLOCK_FAULTS) && mkdir -p $(CLOCK_FAULTS)
	sed '/clk_core slow: .* flops,/s/max [0-9.]*, skew [0-9.]* ps$$/max 579.8, skew 62.6 ps/' $(CLOCK_REPORT_FINAL) > $(CLOCK_FAULTS)/held.txt
	$(CLOCK_CHECK) $(CLOCK_FAULTS)/held.txt --repair-report $(CLOCK_REPAIR_REPORT)
	$(CLOCK_CHECK) $(CLOCK_FAULTS)/none.txt --repair-report $(CLOCK_REPAIR_REPORT); test $$? -eq 2
	head -c -20 $(CLOCK_FAULTS)/held.txt > $(CLOCK_FAULTS)/cut.txt
	$(CLOCK_CHECK) $(CLOCK_FAULTS)/cut.txt --repair-report $(CLOCK_REPAIR_REPORT) > $(CLOCK_FAULTS)/cut.log; test $$? -eq 2
	grep '^clock_check: FAIL .*unparsed line' $(CLOCK_FAULTS)/cut.log
	grep -v '^clock slew: worst' $(CLOCK_REPAIR_REPORT) > $(CLOCK_FAULTS)/no_slew.txt
	$(CLOCK_CHECK) $(CLOCK_FAULTS)/held.txt --repair-report $(CLOCK_FAULTS)/no_slew.txt; test $$? -eq 2
	sed '/clk_core slow: .* flops,/s/mean [0-9.]* ps/mean 544.7 ps/' $(CLOCK_FAULTS)/held.txt > $(CLOCK_FAULTS)/mean_ss.txt
	sed '/clk_core fast: .* flops,/s/mean [0-9.]* ps/mean 337.4 ps/' $(CLOCK_FAULTS)/held.txt > $(CLOCK_FAULTS)/mean_ff.txt
	sed '/clk_core fast: .* port registers,/s/worst [0-9.]* ps/worst 40.1 ps/' $(CLOCK_FAULTS)/held.txt > $(CLOCK_FAULTS)/port_ff.txt
	cp $(CLOCK_REPORT_FINAL) $(CLOCK_FAULTS)/skew.txt
	@for fault in skew mean_ss mean_ff port_ff; do \
	  $(CLOCK_CHECK) $(CLOCK_FAULTS)/$$fault.txt --repair-report $(CLOCK_REPAIR_REPORT) > $(CLOCK_FAULTS)/$$fault.log; \
	  status=$$?; grep '^clock_check: FAIL ' $(CLOCK_FAULTS)/$$fault.log; \
	  test $$status -eq 1 || { echo "clock-check-broken: the fault in $$fault was not caught"; exit 1; }; done
	{ cat $(CLOCK_REPAIR_REPORT); echo 'clock slew: worst 52.1 ps at u_one/CLK, 1 flop clock pins over 52 ps at SS'; } > $(CLOCK_FAULTS)/slew.txt
	$(CLOCK_CHECK) $(CLOCK_FAULTS)/held.txt --repair-report $(CLOCK_FAULTS)/slew.txt > $(CLOCK_FAULTS)/slew.log; test $$? -eq 1
	grep '^clock_check: FAIL  clk_core flop clock-pin slew at SS' $(CLOCK_FAULTS)/slew.log
	@echo "clock-check-broken: every fault was caught"

.PHONY: clock-check clock-check-broken

# Hold of the scan hops between clock leaves, at FF and SS
# The hops are timed on the parasitics of a sign-off slack run on the same
# layout, SCAN_HOPS_SIGNOFF, and the two corners are joined into one table.
SCAN_HOPS_SIGNOFF ?= build/signoff/scan-slack
SCAN_HOPS_DIR ?= build/scan_hops/final
scan-hops:
	@mkdir -p $(SCAN_HOPS_DIR)
	@for corner in FF SS; do \
	  echo "scan-hops: $$corner, log in $(SCAN_HOPS_DIR)/$$corner.log"; \
	  SCAN_HOPS_DEF=$(LAYOUT_DIR)/final.def SCAN_HOPS_SPEF=$(SCAN_HOPS_SIGNOFF)/parasitics/$$corner.spef \
	    SCAN_HOPS_CORNER=$$corner SCAN_HOPS_OUT=$(SCAN_HOPS_DIR)/$$corner.tsv \
	    $(PNR_ANALYSIS) scripts/scan_hops.tcl > $(SCAN_HOPS_DIR)/$$corner.log 2>&1; \
	  status=$$?; grep '^scan_hops' $(SCAN_HOPS_DIR)/$$corner.log; test $$status -eq 0 || exit 1; \
	done
	@awk -F'\t' -v OFS='\t' 'FNR == NR { if (FNR > 2) slow[$$1 " " $$2 " " $$4] = $$8; next } \
	  FNR == 1 { print "# Written by make scan-hops from $(LAYOUT_DIR)/final.def and the parasitics of $(SCAN_HOPS_SIGNOFF)"; next } \
	  FNR == 2 { print "chain", "index", "from", "to", "kind", "from_tap", "to_tap", "hold_ff_ps", "hold_ss_ps"; next } \
	  { key = $$1 " " $$2 " " $$4; if (!(key in slow)) { print "scan-hops: no SS slack for " key > "/dev/stderr"; exit 1 } \
	    print $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8, slow[key] }' \
	  $(SCAN_HOPS_DIR)/SS.tsv $(SCAN_HOPS_DIR)/FF.tsv > $(SCAN_HOPS_DIR)/hops.tsv
	@echo "scan-hops: wrote $(SCAN_HOPS_DIR)/hops.tsv"

# Show the own layout checks failing on planted faults
check-gds-broken: $(FLOW_DIR)/final.gds
	@mkdir -p build/faults
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/final.gds --bad build/faults/above_m7.gds --bad-kind above
	! $(PYTHON_EXE) scripts/check_gds_layers.py build/faults/above_m7.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/final.gds --bad build/faults/on_reserved.gds --bad-kind reserved
	! $(PYTHON_EXE) scripts/check_gds_layers.py build/faults/on_reserved.gds

check-vt-broken: $(FLOW_DIR)/final.gds
	@mkdir -p build/faults
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLOW_DIR)/final.v > build/faults/all_slvt.v
	! python3 scripts/check_vt_share.py build/faults/all_slvt.v

# Digests of the final layout
# The merge writes the GDS's write times as zeros, so its file digest equals
# the digest with the times cleared. Releases up to 1.2 carry their write
# times and are compared by the cleared digest alone.
digests: $(FLOW_DIR)/final.gds
	@cd $(FLOW_DIR) && sha256sum final.def final.v final.gds
	@python3 scripts/gds_digest.py $(FLOW_DIR)/final.gds

# Merge the final DEF again in a folder of its own and compare the files
GDS_REPEAT_DIR ?= build/gds_repeat
gds-repeat: $(FLOW_DIR)/final.gds
	@mkdir -p $(GDS_REPEAT_DIR)
	@echo "GDS merge of $(FLOW_DIR)/final.def into $(GDS_REPEAT_DIR), log in $(GDS_REPEAT_DIR)/gds.log"
	@klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd gds_files="$(CELL_GDS)" \
	  -rd lyt_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt -rd black_boxes="$(BLACK_BOXES)" \
	  -rd reserved="$(RESERVED_TRACKS)" \
	  -rd out_file=$(GDS_REPEAT_DIR)/final.gds -r scripts/merge_gds.py > $(GDS_REPEAT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(GDS_REPEAT_DIR)/gds.log; echo "GDS merge failed"; exit 1; }
	@ls -l --time-style=+%T $(FLOW_DIR)/final.gds $(GDS_REPEAT_DIR)/final.gds | awk '{print "gds-repeat: written at", $$6, $$7}'
	@sha256sum $(FLOW_DIR)/final.gds $(GDS_REPEAT_DIR)/final.gds
	@cmp $(FLOW_DIR)/final.gds $(GDS_REPEAT_DIR)/final.gds && echo "gds-repeat: the two merges are the same file"

# Show the comparison failing on a copy with a write time in its header
# The cleared digest of that copy still equals the layout's.
gds-repeat-broken: $(FLOW_DIR)/final.gds
	@mkdir -p build/faults
	cp $(FLOW_DIR)/final.gds build/faults/timed.gds
	printf '\x07\xea\x00\x0c\x00\x19' | dd of=build/faults/timed.gds bs=1 seek=10 conv=notrunc status=none
	! cmp $(FLOW_DIR)/final.gds build/faults/timed.gds
	python3 scripts/gds_digest.py $(FLOW_DIR)/final.gds build/faults/timed.gds

# Show the GDS digest failing on a stream cut short
digests-broken: $(FLOW_DIR)/final.gds
	@mkdir -p build/faults
	head -c 100000 $(FLOW_DIR)/final.gds > build/faults/cut.gds
	! python3 scripts/gds_digest.py build/faults/cut.gds

# Deck DRC on windows of other draws
# A whole run checks a fifth of the die's windows, drawn by its seed. Each
# seed here runs on its own, side by side with the others under make -j.
DRC_SEEDS ?= 1 2 3 4
DRC_JOBS ?= 3
drc-seeds: $(DRC_SEEDS:%=drc-seed-%)

drc-seed-%: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(DRC_JOBS) --only drc --seed $* --out build/signoff/drc-seed-$*

# Windows that the deck DRC runs checked, and their union
DIE_SIZE = $(foreach name,die_width die_height,$(shell sed -n 's/^set $(name) //p' flow/settings.tcl))
DRC_RUNS ?= whole=build/signoff/humenne_l1d/drc $(foreach seed,$(DRC_SEEDS),seed$(seed)=build/signoff/drc-seed-$(seed)/drc)
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die $(DIE_SIZE) $(DRC_RUNS)

# Show the window list failing on a run without window files
drc-windows-broken:
	@mkdir -p build/faults/drc_empty
	! $(PYTHON_EXE) scripts/drc_windows.py --die $(DIE_SIZE) empty=build/faults/drc_empty

# IR drop per rail from the results of the whole sign-off
IR_RESULTS = build/signoff/humenne_l1d/ir
IR_REPORT = $(PYTHON_EXE) scripts/ir_report.py --def $(LAYOUT_DIR)/final.def --config $(SIGNOFF_CONFIG) --limit-pct 2.7
ir-report:
	$(IR_REPORT) --results $(IR_RESULTS) --out build/ir_report

# Show the IR report failing on a voltage file cut mid-line and on a missing rail
ir-report-broken:
	@rm -rf build/faults/ir && mkdir -p build/faults/ir/cut build/faults/ir/missing
	ln -s $(abspath $(IR_RESULTS))/VDD.voltage.csv $(abspath $(IR_RESULTS))/VDD.current.csv build/faults/ir/missing/
	ln -s $(abspath $(IR_RESULTS))/VDD.voltage.csv $(abspath $(IR_RESULTS))/VDD.current.csv $(abspath $(IR_RESULTS))/VSS.current.csv build/faults/ir/cut/
	head -c -10 $(IR_RESULTS)/VSS.voltage.csv > build/faults/ir/cut/VSS.voltage.csv
	$(IR_REPORT) --results build/faults/ir/cut --out build/faults/ir/cut_report; test $$? -eq 2
	$(IR_REPORT) --results build/faults/ir/missing --out build/faults/ir/missing_report; test $$? -eq 2

.PHONY: ir-report ir-report-broken

# Power by group, clock tree by level and clock-gate coverage of a sign-off run
# SIGNOFF_OUT is the run's folder and LAYOUT the final layout that it judged,
# without .def. SPEF defaults to the parasitics that the power check read.
SIGNOFF_OUT ?= build/signoff/humenne_l1d
LAYOUT ?= $(LAYOUT_DIR)/final
SPEF ?= $(SIGNOFF_OUT)/parasitics/TT.spef
POWER_REPORT_DIR ?= build/power_report
POWER_THREADS ?= 4

# Walk the clock nets of a layout into a folder
# $(1) DEF, $(2) SPEF, $(3) folder
define clock_levels
	@mkdir -p $(3)
	@set -o pipefail; FLOW_DIR=$(3) CLOCK_LEVELS_DEF=$(1) CLOCK_LEVELS_SPEF=$(2) CLOCK_LEVELS_OUT=$(3) \
	  $(OPENROAD) -threads $(POWER_THREADS) -no_init -exit scripts/clock_levels.tcl 2>&1 \
	  | tee $(3)/clock_levels.log | grep --line-buffered '^clock_levels'
endef

power-report:
	@echo "clock walk of $(LAYOUT).def, log in $(POWER_REPORT_DIR)/levels/clock_levels.log"
	$(call clock_levels,$(LAYOUT).def,$(SPEF),$(POWER_REPORT_DIR)/levels)
	@echo "sizing session on the same layout, log in $(POWER_REPORT_DIR)/sizes/power_sizes.log"
	@mkdir -p $(POWER_REPORT_DIR)/sizes
	@set -o pipefail; FLOW_DIR=$(POWER_REPORT_DIR)/sizes POWER_SIZES_DEF=$(LAYOUT).def POWER_SIZES_SPEF=$(SPEF) \
	  POWER_SIZES_SIGNOFF=$(SIGNOFF_OUT) POWER_SIZES_LEVELS=$(POWER_REPORT_DIR)/levels POWER_SIZES_OUT=$(POWER_REPORT_DIR)/sizes \
	  $(OPENROAD) -threads $(POWER_THREADS) -no_init -exit scripts/power_sizes.tcl 2>&1 \
	  | tee $(POWER_REPORT_DIR)/sizes/power_sizes.log | grep --line-buffered '^power_sizes'
	$(PYTHON_EXE) scripts/power_report.py --signoff $(SIGNOFF_OUT) --levels $(POWER_REPORT_DIR)/levels \
	  --sizes $(POWER_REPORT_DIR)/sizes --out $(POWER_REPORT_DIR)

# Show the power report failing on a power table cut mid-line, on a run
# without its activity and on a DEF cut short
POWER_FAULTS = build/faults/power
power-report-broken:
	@test -s $(POWER_REPORT_DIR)/power_report.txt || { echo "power-report-broken: run make power-report first"; exit 1; }
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/cut/power $(POWER_FAULTS)/missing
	ln -s $(abspath $(SIGNOFF_OUT))/activity $(POWER_FAULTS)/cut/activity
	head -c -10 $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_FAULTS)/cut/power/instances.tsv
	ln -s $(abspath $(SIGNOFF_OUT))/power $(POWER_FAULTS)/missing/power
	$(PYTHON_EXE) scripts/power_report.py --signoff $(POWER_FAULTS)/cut --levels $(POWER_REPORT_DIR)/levels \
	  --sizes $(POWER_REPORT_DIR)/sizes --out $(POWER_FAULTS)/cut_report; test $$? -eq 2
	$(PYTHON_EXE) scripts/power_report.py --signoff $(POWER_FAULTS)/missing --levels $(POWER_REPORT_DIR)/levels \
	  --sizes $(POWER_REPORT_DIR)/sizes --out $(POWER_FAULTS)/missing_report; test $$? -eq 2
	head -c 20000000 $(LAYOUT).def > $(POWER_FAULTS)/cut.def
	@mkdir -p $(POWER_FAULTS)/cut_levels
	FLOW_DIR=$(POWER_FAULTS)/cut_levels CLOCK_LEVELS_DEF=$(POWER_FAULTS)/cut.def CLOCK_LEVELS_SPEF=$(SPEF) \
	  CLOCK_LEVELS_OUT=$(POWER_FAULTS)/cut_levels $(OPENROAD) -threads $(POWER_THREADS) -no_init -exit scripts/clock_levels.tcl \
	  > $(POWER_FAULTS)/cut_levels/clock_levels.log 2>&1; test $$? -eq 2
	grep '^clock_levels: FAIL' $(POWER_FAULTS)/cut_levels/clock_levels.log

.PHONY: power-report power-report-broken

# Timing of one corner and mode for the extraction gap
# The router's timer runs the session unless GAP_TIMER=openroad names the
# sign-off's timer, which reads the sign-off's own database. Endpoint names
# hold a dollar sign, so the settings are passed as written.
GAP_OUT ?= build/diagnosis/gap
GAP_TIMER ?= router
GAP_SETTINGS = GAP_DB GAP_CORNER GAP_MODE GAP_SPEF GAP_SEQ_DIR GAP_SDC GAP_NETLIST GAP_ENDPOINTS GAP_TREE GAP_DETAIL
timing-gap:
	@mkdir -p $(GAP_OUT)
	@$(foreach name,$(GAP_SETTINGS),$(name)='$(value $(name))') GAP_OUT=$(GAP_OUT) \
	  $(if $(filter openroad,$(GAP_TIMER)),openroad -no_init -no_splash -threads $(ANALYSIS_THREADS) -exit,$(PNR_ANALYSIS)) \
	  scripts/timing_gap.tcl > $(GAP_OUT).log 2>&1; status=$$?; grep '^timing_gap' $(GAP_OUT).log; exit $$status

.PHONY: timing-gap

# Continuous integration
# The source checks run beside the layout, the placed-design checks beside
# the routing, and the checks of the routed layout beside each other and
# beside the GDS merge, which they do not read. Only the layout flow holds
# its thread count, so the layout is the same as in a run of one part at a
# time.
CI_PARALLEL = --output-sync=line
ci:
	$(MAKE) $(CI_PARALLEL) -j 2 ci-sources ci-layout

ci-sources:
	$(MAKE) function reg-block
	$(MAKE) coverage
	$(MAKE) mutants mutant-survivors

ci-layout:
	$(MAKE) place check_floorplan check-sources
	$(MAKE) $(CI_PARALLEL) -j 3 placed-checks early final
	$(MAKE) $(CI_PARALLEL) -j 4 routed-checks equiv-layout gds check-gds check-vt

# Start of the frozen check
# No DEF may be committed, so the die, the core rows, the macros and the
# pins of release 1.1 are written into the build from the pin table.
FROZEN_START = build/frozen/release-1.1.def
$(FROZEN_START): $(PIN_TABLE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py start $(PIN_TABLE) --out $@

frozen-start: $(FROZEN_START)

# Whole sign-off from a clean checkout, with the own checks
signoff: stack gds $(FROZEN_START)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/humenne_l1d
	$(MAKE) reset-x reg-block scan-shift equiv-layout check-gds check-vt check_floorplan check-sources ir-report clock-check

help:
	@echo "sources:  function coverage mutants mutant-survivors model model-faults reset-x-rtl"
	@echo "layout:   stack synth floorplan grid place check_floorplan place_images cts route gds"
	@echo "checks:   placed-checks early routed-checks reset-x scan-shift equiv equiv-layout check-gds check-vt"
	@echo "all:      ci signoff"

.PHONY: scan-hops frozen-start drc-seeds drc-windows drc-windows-broken ci-sources ci-layout digests digests-broken gds-repeat gds-repeat-broken sources check-sources check-sources-broken grid-ir check-gds check-vt check-gds-broken check-vt-broken stack function coverage mutants early placed-checks routed-checks ci signoff help
