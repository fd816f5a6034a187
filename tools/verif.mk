# Tool command lines of the project's own checks

VERIF_THREADS = 4

# Kit cell models, read where the kit installs them
# The kit has Verilog models of its RVT cells alone, so netlists are mapped
# onto them before they are simulated.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# Four-state simulation: $(call simulate,TOP,FILES,LOG)
simulate = $(SIM) --timescale 1ns/1ps --threads $(VERIF_THREADS) --top $(1) $(2) > $(3) 2>&1

# Netlist simulation from X without timing: $(call simulate_netlist,TOP,FILES,LOG,PLUSARG_FILE)
# The specify blocks of the kit's models are switched off, so that the
# netlist runs with zero delays like the RTL.
simulate_netlist = $(SIM) --timescale 1ns/1ps -nospecify --threads $(VERIF_THREADS) --top $(1) \
  $(KIT_MODELS) $(2) $(if $(4),-f $(4)) > $(3) 2>&1

# Netlist of a layout database: $(call write_layout_netlist,DATABASE,NETLIST,LOG)
write_layout_netlist = VERIF_DB=$(1) VERIF_NETLIST=$(2) \
  laypnr -no_init -no_splash -threads $(VERIF_THREADS) -exit tests/write_netlist.tcl > $(3) 2>&1

# Libraries of the equivalence check, by their real paths
# The checker refuses a path through a symbolic link, and the platform copy
# links to the kit.
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(realpath $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_32x46.lib)
EQUIV_LIB_COUNT = 17
verif_comma = ,
verif_space = $(subst x,,x x)

# Job of the equivalence check
# Both clocks are listed and control_rule is off, because the design has two
# asynchronous clocks. Scan is held off and its outputs are compared nowhere.
EQUIV_JOB_LINES = \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'humenne_l1d'" \
  "verilog_design2_top: 'humenne_l1d'" \
  "liberty_files: [$(subst $(verif_space),$(verif_comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_reg']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(VERIF_THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: equiv.log"

# Prove a netlist equal to the RTL: $(call prove_equal,FOLDER,NETLIST)
# The checker runs in the real folder with its inputs one folder below. Its
# exit status goes to FOLDER/status, where only 0 is a proof.
define prove_equal
	@test -s $(2) || { echo "equiv: no netlist $(2)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equiv: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	@test $(words $(EQUIV_LIBS)) -eq $(EQUIV_LIB_COUNT) || { echo "equiv: $(words $(EQUIV_LIBS)) of $(EQUIV_LIB_COUNT) libraries found"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equiv: writing the reference of the RTL"
	@$(SYNTH) ref --top humenne_l1d --threads $(VERIF_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; echo "equiv: the reference could not be written"; exit 1; }
	@tclsh tests/remove_output.tcl $(2) scan_out $(1)/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@printf '%s\n' $(EQUIV_JOB_LINES) > $(1)/job.yaml
	@echo "equiv: proving $(2) equal to the RTL, log in $(1)/equiv.log"
	@cd $$(readlink -f $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h 'Verdict' $(1)/run.log $(1)/equiv.log 2>/dev/null | tail -1 || tail -5 $(1)/run.log
	@echo "equiv: exit status $$(cat $(1)/status)"
endef

# Job of the second step for a layout netlist: the netlist against its copy
# with the clock gates' copies folded back, register by register
EQUIV_COPIES_JOB_LINES = \
  "input_paths:" \
  "  - ['in/folded.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'humenne_l1d'" \
  "verilog_design2_top: 'humenne_l1d'" \
  "liberty_files: [$(subst $(verif_space),$(verif_comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))]" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_reg']" \
  "control_rule: off" \
  "cloned_gates: allow" \
  "clock_gates: as_enables" \
  "constants: {scan_en: 0}" \
  "threads: $(VERIF_THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: equiv.log"

# Prove a layout netlist equal to the RTL: $(call prove_layout_equal,FOLDER,NETLIST)
# The tree stage copies clock gates whose flops lie far apart, and the
# checker relates no register behind a copy to the RTL (no answer in 1800 s
# on the first such layout). The proof therefore takes two steps: the netlist
# with each copy folded back into its gate (tests/fold_gate_copies.py) is
# proved equal to the RTL, and the netlist equal to the folded one, register
# by register, with copies of a gate allowed to power up alike and gates read
# as the enables of their flops. FOLDER/status holds the first step's exit
# status and FOLDER/copies/status the second's; only 0 in both is a proof.
define prove_layout_equal
	@test -s $(2) || { echo "equiv: no netlist $(2)"; exit 1; }
	@mkdir -p $(dir $(1))
	@python3 tests/fold_gate_copies.py $(2) $(1)-folded.v
	$(call prove_equal,$(1),$(1)-folded.v)
	@mkdir -p $(1)/copies/in
	@tclsh tests/remove_output.tcl $(2) scan_out $(1)/copies/in/net.v
	@tclsh tests/remove_output.tcl $(1)-folded.v scan_out $(1)/copies/in/folded.v
	@cp $(1)/in/ref.v.boxes $(1)/copies/in/ref.v.boxes
	@printf '%s\n' $(EQUIV_COPIES_JOB_LINES) > $(1)/copies/job.yaml
	@echo "equiv: proving $(2) equal to its folded copy, log in $(1)/copies/equiv.log"
	@cd $$(readlink -f $(1)/copies) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -h 'Verdict' $(1)/copies/run.log $(1)/copies/equiv.log 2>/dev/null | tail -1 || tail -5 $(1)/copies/run.log
	@echo "equiv: exit status $$(cat $(1)/copies/status)"
endef

# Bench run with the output trace and the survivor monitors:
# $(call simulate_bench,TOP,FILES,PLUSARGS,LOG)
# One simulation thread and one build thread still keep about two cores busy.
BENCH_SIM_THREADS = 1
simulate_bench = $(SIM) --timescale 1ns/1ps --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) \
  --top $(1) $(2) $(3) > $(4) 2>&1
