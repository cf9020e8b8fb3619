SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -no_init -no_splash -threads $(PLACE_THREADS)
export LAYOUT_HOOKS := tools/layout_hooks.tcl
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# SYNTHESIS
# $(call synthesis_rule,FOLDER) synthesizes the sources that FOLDER/files.txt lists.
define synthesis_rule
$(1)/$(DESIGN).v: $(1)/synth.sum
	$(SYNTHESIS) tools/synth.tcl $(1)/files.txt $(SDC) $(LIB_DIR) $(1) $(SYNTH_THREADS) $(NUM_QUEUES) \
	    > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	grep -h 'FLOW-040' $(1)/synth.log
endef

# LAYOUT STAGES
# $(call layout_stage,SCRIPT,LOG) runs one flow script.
layout_stage = $(LAYOUT) $(1) > $(2) 2>&1 || (grep -h -B2 -A8 'Error' $(2) | tail -40; exit 1)

# EQUIVALENCE
# The proof runs in the real folder, not through the build link, with its inputs one folder down.
# The scan outputs are taken off both sides and scan_en is held low, so the chains are out of it.
# EQ_SYNTH names the synthesis folder whose sources and hints the placed layout is proved against.
EQ_DIR = $(realpath $(FLOW))/equivalence
EQ_SYNTH ?= $(SYNTH)
EQ_WALL := 1800

$(FLOW)/equivalence/pass: $(FLOW)/6_scan_stitch.odb $(EQ_SYNTH)/files.txt tools/strip_port.tcl
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	$(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_BOXES) --remove-port scan_out \
	    --findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/reference.v $$(cat $(EQ_SYNTH)/files.txt) \
	    > $(EQ_DIR)/reference.log 2>&1 || (tail -20 $(EQ_DIR)/reference.log; exit 1)
	tclsh tools/strip_port.tcl $(FLOW)/6_scan_stitch.v scan_out $(EQ_DIR)/inputs/layout.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/layout.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" \
	    "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(realpath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, pcie_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['$(realpath $(EQ_SYNTH))/stages']" \
	    "threads: $(SYNTH_THREADS)" \
	    "budget_wall_s: $(EQ_WALL)" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && timeout $$(( $(EQ_WALL) + 120 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@

comma := ,
space := $(empty) $(empty)
EQ_LIBS = $(sort $(wildcard $(LIB_DIR)/SS/*.lib)) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(SRAM_MASTERS)))
EQ_BOXES = $(foreach master,$(SRAM_MASTERS),$(if $(shell grep -lw "module $(master)" $$(cat $(EQ_SYNTH)/files.txt 2>/dev/null) /dev/null),--blackbox $(master)))
