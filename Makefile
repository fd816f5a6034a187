# Humenne-L1D build

SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_CONFIG := signoff/humenne_l1d.toml
SIGNOFF_JOBS ?= 4
FLOW_DIR ?= build/flow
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

# Router violations, unrouted nets and slack of the routed design
routed-checks: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only routing,slack --out build/signoff/routed

# Continuous integration
ci:
	$(MAKE) function
	$(MAKE) coverage
	$(MAKE) mutants
	$(MAKE) place check_floorplan
	$(MAKE) placed-checks
	$(MAKE) early
	$(MAKE) gds
	$(MAKE) routed-checks
	$(MAKE) equiv-layout

# Whole sign-off from a clean checkout, with the own checks
signoff: stack gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/humenne_l1d
	$(MAKE) reset-x scan-shift equiv-layout

help:
	@echo "sources:  function coverage mutants model model-faults reset-x-rtl"
	@echo "layout:   stack synth floorplan grid place check_floorplan place_images cts route gds"
	@echo "checks:   placed-checks early routed-checks reset-x scan-shift equiv equiv-layout"
	@echo "all:      ci signoff"

.PHONY: stack function coverage mutants early placed-checks routed-checks ci signoff help
