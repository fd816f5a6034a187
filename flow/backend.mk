# Clock tree, routing and GDS

LAYOUT_DIR ?= build/flow
LAYOUT_PLATFORM ?= build/platform/asap7_m7
LAYOUT_SCRIPTS = flow/settings.tcl $(sort $(wildcard constraints/*.sdc)) tools/tools.mk
CELL_GDS = $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLACK_BOXES = fakeram*
RESERVED_TRACKS = $(foreach name,reserved_layer reserved_offset reserved_pitch,$(shell sed -n 's/^set $(name) //p' flow/settings.tcl))

CTS_INPUTS = $(LAYOUT_DIR)/place.odb flow/cts.tcl flow/scan_order.tcl scripts/clock_report.tcl $(LAYOUT_SCRIPTS)
ROUTE_INPUTS = $(LAYOUT_DIR)/cts.odb flow/route.tcl scripts/clock_report.tcl $(LAYOUT_SCRIPTS)
ECO_INPUTS = $(LAYOUT_DIR)/route.odb flow/eco.tcl scripts/clock_report.tcl $(LAYOUT_SCRIPTS)
FINISH_INPUTS = $(LAYOUT_DIR)/eco.odb flow/finish.tcl scripts/merge_gds.py $(CELL_GDS) \
  $(LAYOUT_PLATFORM)/KLayout/asap7.lyt $(LAYOUT_SCRIPTS)

# Rewrite a stage's stamp only when the content of an input changes
# $(1) stage, $(2) inputs
define layout_stamp
$(LAYOUT_DIR)/$(1).sha256: FORCE | $(filter $(LAYOUT_DIR)/%,$(2))
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) inputs changed"; fi
endef
$(eval $(call layout_stamp,cts,$(CTS_INPUTS)))
$(eval $(call layout_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call layout_stamp,eco,$(ECO_INPUTS)))
$(eval $(call layout_stamp,finish,$(FINISH_INPUTS)))

# Run a layout stage script on the layout folder
# $(1) script, $(2) log
define layout_stage
	@echo "$(notdir $(1)) on $(LAYOUT_DIR), log in $(2)"
	@FLOW_DIR=$(LAYOUT_DIR) /usr/bin/time -f "$(notdir $(1)): %e s, %M kB" -o $(2).time $(PNR) $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); echo "$(notdir $(1)) failed"; exit 1; }
	@grep -E '^(cts|route|eco|finish|clock_report): ' $(2) || true
	@cat $(2).time
endef

# Clock tree, timing repair and detailed placement
$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha256
	@rm -f $@
	$(call layout_stage,flow/cts.tcl,$(LAYOUT_DIR)/cts.log)
	@test -s $@

# Global and detailed routing
$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha256
	@rm -f $@
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/route.log)
	@test -s $@

# Repair on the extracted routes and route the changes
$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sha256
	@rm -f $@ $(LAYOUT_DIR)/eco_failed.odb
	$(call layout_stage,flow/eco.tcl,$(LAYOUT_DIR)/eco.log)
	@test -s $@

# Show the repair stage failing on a detailed route cut short
ECO_FAULT_DIR = build/faults/eco
eco-broken: $(LAYOUT_DIR)/route.odb
	@mkdir -p $(ECO_FAULT_DIR)
	@rm -f $(ECO_FAULT_DIR)/eco.odb $(ECO_FAULT_DIR)/eco_failed.odb
	cp $(LAYOUT_DIR)/route.odb $(ECO_FAULT_DIR)/route.odb
	! FLOW_DIR=$(ECO_FAULT_DIR) ROUTE_SECONDS=1 $(PNR) flow/eco.tcl > $(ECO_FAULT_DIR)/eco.log 2>&1
	grep -E '^eco: (routing is not clean|detailed routing failed)' $(ECO_FAULT_DIR)/eco.log
	test -s $(ECO_FAULT_DIR)/eco_failed.odb && test ! -e $(ECO_FAULT_DIR)/eco.odb

# Fill and final checks
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/finish.sha256
	@rm -f $@ $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds
	$(call layout_stage,flow/finish.tcl,$(LAYOUT_DIR)/finish.log)
	@test -s $@

# Merged GDS
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def
	@rm -f $@
	@echo "GDS merge, log in $(LAYOUT_DIR)/gds.log"
	@klayout -zz -rd def_file=$(LAYOUT_DIR)/final.def -rd gds_files="$(CELL_GDS)" \
	  -rd lyt_file=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt -rd black_boxes="$(BLACK_BOXES)" \
	  -rd reserved="$(RESERVED_TRACKS)" \
	  -rd out_file=$@ -r scripts/merge_gds.py > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(LAYOUT_DIR)/gds.log; echo "GDS merge failed"; exit 1; }
	@grep '^merge_gds: ' $(LAYOUT_DIR)/gds.log
	@test -s $@

# Measure the clock tree of a saved stage
clock-report: $(LAYOUT_DIR)/cts.odb
	@CLOCK_REPORT_DB=$(LAYOUT_DIR)/cts.odb FLOW_DIR=$(LAYOUT_DIR) $(PNR) scripts/clock_report.tcl \
	  > $(LAYOUT_DIR)/clock_report.log 2>&1 || { grep '^clock_report: ' $(LAYOUT_DIR)/clock_report.log; exit 1; }
	@grep '^clock_report: ' $(LAYOUT_DIR)/clock_report.log

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds

.PHONY: cts route eco eco-broken final gds clock-report FORCE

# Draw the final layout
ROUTE_IMAGE_LEFS = $(addprefix $(LAYOUT_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_32x46.lef)
route_images: $(LAYOUT_DIR)/final.gds
	@IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_PNG=$(LAYOUT_DIR)/routed_layout.png IMAGE_LEFS="$(ROUTE_IMAGE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/routed_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/routed_image.log; exit 1; }
	@grep '^layout_image' $(LAYOUT_DIR)/routed_image.log

.PHONY: route_images
