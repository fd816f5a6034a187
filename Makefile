# Humenne-L1D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/humenne_l1d.toml
SIGNOFF_JOBS ?= 5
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
routed-checks: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only routing,slack --out build/signoff/routed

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
# Cell powers come from the last whole sign-off's power table, scaled to
# its total, since the placed design has no clock tree yet.
GRID_IR_POWER ?= runs/power/cell_power.tsv
grid-ir: $(FLOW_DIR)/place.odb
	@mkdir -p build/grid_ir/place
	@GRID_IR_DB=$(FLOW_DIR)/place.odb GRID_IR_POWER=$(GRID_IR_POWER) GRID_IR_SOURCES=$(FLOW_DIR)/power_sources.toml \
	  GRID_IR_OUT=build/grid_ir/place $(PNR) scripts/grid_ir.tcl > build/grid_ir/place/log 2>&1; \
	  status=$$?; grep '^grid_ir' build/grid_ir/place/log; exit $$status

# Own checks of the final layout
check-gds: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/final.gds

check-vt: $(FLOW_DIR)/final.gds
	python3 scripts/check_vt_share.py $(FLOW_DIR)/final.v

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

# IR drop per rail from the results of the whole sign-off
IR_RESULTS = build/signoff/humenne_l1d/ir
IR_REPORT = $(PYTHON_EXE) scripts/ir_report.py --def $(LAYOUT_DIR)/final.def --config $(SIGNOFF_CONFIG) --limit-pct 3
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

# Continuous integration
ci:
	$(MAKE) function
	$(MAKE) coverage
	$(MAKE) mutants mutant-survivors
	$(MAKE) place check_floorplan check-sources
	$(MAKE) placed-checks
	$(MAKE) early
	$(MAKE) gds
	$(MAKE) check-gds check-vt
	$(MAKE) routed-checks
	$(MAKE) equiv-layout

# Whole sign-off from a clean checkout, with the own checks
signoff: stack gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/humenne_l1d
	$(MAKE) reset-x scan-shift equiv-layout check-gds check-vt check_floorplan check-sources ir-report

help:
	@echo "sources:  function coverage mutants mutant-survivors model model-faults reset-x-rtl"
	@echo "layout:   stack synth floorplan grid place check_floorplan place_images cts route gds"
	@echo "checks:   placed-checks early routed-checks reset-x scan-shift equiv equiv-layout check-gds check-vt"
	@echo "all:      ci signoff"

.PHONY: sources check-sources check-sources-broken grid-ir check-gds check-vt check-gds-broken check-vt-broken stack function coverage mutants early placed-checks routed-checks ci signoff help
