# Humenne-L1D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/humenne_l1d.toml
SIGNOFF_JOBS ?= 4
FLOW_DIR ?= build/flow
PYTHON_EXE ?= /opt/eda/bin/python3
LAYOUT_DIR = $(FLOW_DIR)

include tools/tools.mk
include tests/tests.mk
include flow/flow.mk
include flow/backend.mk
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

# Router violations and unrouted nets of the routed design
# Slack is judged by make signoff, whose timer sessions take about an hour
# at this size, which does not fit the CI budget.
routed-checks: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only routing --out build/signoff/routed

# Own checks of the final layout
check-gds: $(FLOW_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/final.gds

check-vt: $(FLOW_DIR)/final.gds
	python3 scripts/check_vt_share.py $(FLOW_DIR)/final.v

# Show the own layout checks failing on planted faults
check-gds-broken: $(FLOW_DIR)/final.gds
	@mkdir -p build/faults
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FLOW_DIR)/final.gds --bad build/faults/bad_layers.gds
	! $(PYTHON_EXE) scripts/check_gds_layers.py build/faults/bad_layers.gds

check-vt-broken: $(FLOW_DIR)/final.gds
	@mkdir -p build/faults
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FLOW_DIR)/final.v > build/faults/all_slvt.v
	! python3 scripts/check_vt_share.py build/faults/all_slvt.v

# Continuous integration
ci:
	$(MAKE) function
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) place check_floorplan
	$(MAKE) placed-checks
	$(MAKE) early
	$(MAKE) gds
	$(MAKE) check-gds check-vt
	$(MAKE) routed-checks
	$(MAKE) equiv-layout

# Whole sign-off from a clean checkout, with the own checks
signoff: stack gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/humenne_l1d
	$(MAKE) reset-x scan-shift equiv-layout check-gds check-vt

help:
	@echo "sources:  function coverage mutants model model-faults reset-x-rtl"
	@echo "layout:   stack synth floorplan grid place check_floorplan place_images cts route gds"
	@echo "checks:   placed-checks early routed-checks reset-x scan-shift equiv equiv-layout check-gds check-vt"
	@echo "all:      ci signoff"

.PHONY: check-gds check-vt check-gds-broken check-vt-broken stack function coverage mutants early placed-checks routed-checks ci signoff help
