# MUTANT PROOFS
# A surviving mutant of the sign-off draw that changes no output is proved equal to the RTL here.
# Its patch applies to a copy of rtl/. The module that it changes is synthesized from the copy
# and proved against a reference of the unchanged module, register by register.
MUTANT_CASES := tests/cases/mutants
MUTANT_DIR := $(BUILD)/mutant_proofs
MUTANT_LIBS = $(sort $(wildcard $(LIB_DIR)/SS/*.lib))
MUTANT_WALL := 300

MUTANT_PROOFS := 29
MUTANT_TOP_29 := chain_parser
MUTANT_CLOCK_29 := clk

# An even page entry changed in the same way is a real fault, which the proof must refuse.
MUTANT_FAULT := fault_entry_8
MUTANT_TOP_fault_entry_8 := chain_parser
MUTANT_CLOCK_fault_entry_8 := clk

# Each proof leaves the checker's exit status in its folder, so that a proof that must fail can
# use the same steps. The proof runs in the real folder, not through the build link, with its
# inputs one folder down. polarity: either is needed even though synthesis keeps the polarity,
# because without it the unchanged module does not pair with its own netlist.
$(MUTANT_DIR)/%/status: $(MUTANT_CASES)/%.patch $(wildcard rtl/*.sv) $(LIB_DIR)/libraries.sum tools/mutant_proofs.mk
	test -n "$(MUTANT_TOP_$*)" && test -n "$(MUTANT_LIBS)"
	rm -rf $(@D) && mkdir -p $(@D)/inputs
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $< > $(@D)/patch.log
	$(SYNTHESIS) ref --top $(MUTANT_TOP_$*) $(addprefix --lib ,$(MUTANT_LIBS)) --findings $(@D)/inputs/findings.txt \
	    -o $(@D)/inputs/reference.v $(RTL) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
	$(SYNTHESIS) --top $(MUTANT_TOP_$*) $(addprefix --lib ,$(MUTANT_LIBS)) --dont-use 'SDF*' --same-polarity \
	    --registers keep --period 1111 --threads $(SYNTH_THREADS) --stages $(@D)/stages -o $(@D)/inputs/mutant.v \
	    $(addprefix $(@D)/,$(RTL)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/mutant.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: $(MUTANT_TOP_$*)" \
	    "verilog_design2_top: $(MUTANT_TOP_$*)" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(realpath $(lib))'))]" \
	    "mode: strict" \
	    "controls: plain" \
	    "polarity: either" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(MUTANT_CLOCK_$*)]" \
	    "hints: ['stages']" \
	    "threads: $(SYNTH_THREADS)" \
	    "budget_wall_s: $(MUTANT_WALL)" \
	    "report_json: report.json" \
	    "log_file: equivalence.log" > $(@D)/job.yaml
	folder=$$(realpath $(@D)) && cd $$folder && timeout $$(( $(MUTANT_WALL) + 60 )) $(EQUIVALENCE) --config job.yaml \
	    > run.log 2>&1; echo $$? > $$folder/status; tail -1 $$folder/run.log

# Only exit 0 is a proof: 1 is a difference, 2 no answer, and higher codes a refused job.
mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(name)/status)
	@for name in $(MUTANT_PROOFS); do \
	    status=$$(cat $(MUTANT_DIR)/$$name/status); \
	    echo "mutant $$name: exit $$status"; \
	    test "$$status" = 0 || exit 1; \
	done

# The fault must not be proved. Under load the checker may stop its search for a trace early and
# answer 2 instead of 1, so both count, but a refused job does not.
mutant-proofs-fault: $(MUTANT_DIR)/$(MUTANT_FAULT)/status
	@status=$$(cat $<); echo "$(MUTANT_FAULT): exit $$status"; test "$$status" = 1 || test "$$status" = 2
