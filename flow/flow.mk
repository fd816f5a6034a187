# Layout stages

FLOW_DIR ?= build/flow
OPENROAD ?= openroad
FLOW_SETTINGS = flow/settings.tcl
FLOW_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_32x46.lef)
FLOW_SDC = $(wildcard constraints/*.sdc)
PIN_TABLE = flow/pins.tsv

FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_SETTINGS) $(PIN_TABLE) $(SYNTH_NETLIST) $(FLOW_SDC) $(PLATFORM_DIR)/reduced_stack.log
GRID_INPUTS = flow/grid.tcl flow/pdn.tcl flow/tag_straps.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/floorplan.odb
PLACE_INPUTS = flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/synchronizers.tcl \
  flow/spares.tcl flow/spare_clusters.tcl flow/spares.tsv \
  $(FLOW_SETTINGS) $(FLOW_DIR)/grid.odb $(FLOW_SDC) design.json $(RTL_FILES)

# Rewrite a stage's stamp only when the content of an input changes
define flow_stamp
	@mkdir -p $(@D)
	@{ echo '$(PNR)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(basename $(@F)) inputs changed"; fi
endef

# Run a stage's script and show its own progress lines
define flow_stage
	@echo "$(1): log in $(FLOW_DIR)/$(1).log"
	@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	@FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(1).log; echo "$(1) failed"; exit 1; }
	@grep -E '^($(1)|scan_|synchronizers)' $(FLOW_DIR)/$(1).log
	@test -s $(FLOW_DIR)/$(1).odb && test -s $(FLOW_DIR)/$(1).def
endef

$(FLOW_DIR)/floorplan.sha256: FORCE | $(SYNTH_NETLIST)
	$(call flow_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call flow_stage,floorplan)

$(FLOW_DIR)/grid.sha256: FORCE | $(FLOW_DIR)/floorplan.odb
	$(call flow_stamp,$(GRID_INPUTS))

$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/grid.sha256
	$(call flow_stage,grid)

$(FLOW_DIR)/place.sha256: FORCE | $(FLOW_DIR)/grid.odb
	$(call flow_stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha256
	$(call flow_stage,place)

# Hold the placed design to the floorplan, scan and spare targets
# CHECK_LAYOUT=final checks the final layout instead.
CHECK_LAYOUT ?= place
CHECK_LAYOUT_FILE = $(if $(filter place,$(CHECK_LAYOUT)),place.odb,$(CHECK_LAYOUT).def)
CHECK_LOG = $(FLOW_DIR)/check_floorplan$(subst _place,,_$(CHECK_LAYOUT)).log
check_floorplan: $(FLOW_DIR)/$(CHECK_LAYOUT_FILE)
	@FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(FLOW_DIR)/$(CHECK_LAYOUT).def CHECK_STAGE=$(CHECK_LAYOUT) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(CHECK_LOG) 2>&1; status=$$?; grep '^check_floorplan' $(CHECK_LOG); \
	  if [ $$status -ne 0 ]; then tail -5 $(CHECK_LOG); exit 1; fi

# Show the floorplan check failing on each planted fault
check_floorplan-broken: check_floorplan-broken-spares check_floorplan-broken-chains

# Show the check failing on the final layout with one spare buffer removed
SPARE_FAULT ?= spare_c07_03_buf_1
SPARE_FAULT_DIR = build/faults/spares
check_floorplan-broken-spares: $(FLOW_DIR)/final.def
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	grep -q '^ *- $(SPARE_FAULT) ' $(FLOW_DIR)/final.def
	awk -v name=$(SPARE_FAULT) '/^COMPONENTS [0-9]+ ;$$/ {$$2 = $$2 - 1; print; next} \
	  $$1 == "-" && $$2 == name {next} {gsub(" [(] " name " [A-Z0-9]+ [)]", ""); print}' \
	  $(FLOW_DIR)/final.def > $(SPARE_FAULT_DIR)/final.def
	! FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(SPARE_FAULT_DIR)/final.def CHECK_STAGE=final $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(SPARE_FAULT_DIR)/check_floorplan.log 2>&1
	grep '^check_floorplan: FAIL  spare_cells: .* 1 missing' $(SPARE_FAULT_DIR)/check_floorplan.log
	grep '^check_floorplan: $(SPARE_FAULT) of cluster .* is missing' $(SPARE_FAULT_DIR)/check_floorplan.log

# Write the spare cluster table from the floorplan and the spare settings
spare-table: $(FLOW_DIR)/floorplan.odb
	@FLOW_DIR=$(FLOW_DIR) $(OPENROAD) -no_init -exit scripts/spare_table.tcl > $(FLOW_DIR)/spare_table.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/spare_table.log; exit 1; }
	@grep '^spare_table' $(FLOW_DIR)/spare_table.log

# Show the floorplan check failing on chains of unequal length
CHECK_FAULT_DIR = build/faults/check_floorplan
check_floorplan-broken-chains: $(FLOW_DIR)/place.odb
	@rm -rf $(CHECK_FAULT_DIR) && mkdir -p $(CHECK_FAULT_DIR)
	UNBALANCE_DB=$(FLOW_DIR)/place.odb UNBALANCE_DEF=$(CHECK_FAULT_DIR)/unbalanced.def \
	  $(PNR) tests/unbalance_chains.tcl > $(CHECK_FAULT_DIR)/unbalance.log 2>&1 || { tail -5 $(CHECK_FAULT_DIR)/unbalance.log; exit 1; }
	@grep '^unbalance_chains' $(CHECK_FAULT_DIR)/unbalance.log
	! FLOW_DIR=$(FLOW_DIR) CHECK_DEF=$(CHECK_FAULT_DIR)/unbalanced.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  > $(CHECK_FAULT_DIR)/check_floorplan.log 2>&1
	grep '^check_floorplan: FAIL  chain_balance' $(CHECK_FAULT_DIR)/check_floorplan.log
	@grep -c '^check_floorplan: FAIL' $(CHECK_FAULT_DIR)/check_floorplan.log | grep -qx 1 \
	  || { echo "check_floorplan-broken: other checks failed too"; grep '^check_floorplan: FAIL' $(CHECK_FAULT_DIR)/check_floorplan.log; exit 1; }
	@echo "check_floorplan-broken: the check failed on the chain lengths as it must"

# Draw the placed layout and its congestion at global route
place_images: $(FLOW_DIR)/place.odb
	@IMAGE_DEF=$(FLOW_DIR)/place.def IMAGE_PNG=$(FLOW_DIR)/place_layout.png \
	  IMAGE_CONGESTION_PNG=$(FLOW_DIR)/place_congestion.png IMAGE_LEFS="$(FLOW_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/place_images.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/place_images.log; exit 1; }
	@grep '^layout_image' $(FLOW_DIR)/place_images.log

# Write the pin table from a layout's DEF
# PIN_DEF names the DEF, and PIN_LAYOUT says which layout it is of, for the
# table's header. The table also lists the macros, which the frozen check's
# start needs.
PIN_MACROS = $(foreach name,data_macro tag_macro,$(shell sed -n 's/^set $(name) //p' $(FLOW_SETTINGS)))
pin-table:
	@test -n "$(PIN_DEF)" -a -n "$(PIN_LAYOUT)" || { echo "pin-table: give PIN_DEF=FILE and PIN_LAYOUT=TEXT"; exit 1; }
	python3 scripts/pin_table.py table $(PIN_DEF) --layout "$(PIN_LAYOUT)" --macros $(PIN_MACROS) --out $(PIN_TABLE)

# Show the floorplan failing on a table that lacks a port or names no port
PIN_FAULT_DIR = build/faults/floorplan
floorplan-broken: $(SYNTH_NETLIST)
	@rm -rf $(PIN_FAULT_DIR) && mkdir -p $(PIN_FAULT_DIR)
	awk -F'\t' '$$1 != "pin" || $$2 != "clk_core"' $(PIN_TABLE) > $(PIN_FAULT_DIR)/missing.tsv
	awk -F'\t' -v OFS='\t' '{print} $$1 == "pin" && $$2 == "clk_core" {$$2 = "clk_spare"; print}' $(PIN_TABLE) > $(PIN_FAULT_DIR)/extra.tsv
	@for table in missing extra; do \
	  FLOW_DIR=$(PIN_FAULT_DIR)/$$table FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_PIN_TABLE=$(PIN_FAULT_DIR)/$$table.tsv \
	    $(PNR) flow/floorplan.tcl > $(PIN_FAULT_DIR)/$$table.log 2>&1 \
	    && { echo "floorplan-broken: the floorplan took the $$table table"; exit 1; }; \
	  grep -o 'floorplan: [0-9]* ports without a row.*' $(PIN_FAULT_DIR)/$$table.log \
	    || { echo "floorplan-broken: no verdict on the $$table table"; exit 1; }; \
	  test ! -e $(PIN_FAULT_DIR)/$$table/floorplan.odb; \
	done
	@echo "floorplan-broken: the floorplan refused both tables as it must"

floorplan: $(FLOW_DIR)/floorplan.odb
grid: $(FLOW_DIR)/grid.odb
place: $(FLOW_DIR)/place.odb

.PHONY: pin-table floorplan-broken floorplan grid place check_floorplan check_floorplan-broken check_floorplan-broken-spares check_floorplan-broken-chains spare-table place_images FORCE
