BUILD ?= build
FLOW ?= $(BUILD)/flow
DESIGN ?= vblk_xlat
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(BUILD)/flow/lib
INTEGRATION_PYTHON ?= $(or $(PYTHON_EXE),python3)
INTEGRATION_RST_CHECK := import docutils.core, sys; \
    docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={"halt_level": 2})

.PHONY: picture-units integration-figures integration-figures-fault integration-inputs

# PICTURE BY UNIT
# The final layout with its cells coloured by unit, its SRAMs named and the reserved M7 stripes shaded.
FINAL_STAGE ?= 9_final
UNITS_DEF ?= $(FLOW)/$(FINAL_STAGE).def
UNITS_PICTURE ?= $(FLOW)/$(FINAL_STAGE)_units.png
UNITS_LEFS = $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef) \
    $(SRAM_LEFS)

picture-units: $(UNITS_PICTURE)

$(UNITS_PICTURE): $(UNITS_DEF) flow/picture_units.py
	$(INTEGRATION_PYTHON) flow/picture_units.py --def $(UNITS_DEF) --lef $(UNITS_LEFS) --out $@
	test -s $@

# INTEGRATION FIGURES
# The tables of the physical integration notes, from the final run. Point the inputs at a copy of a
# run to take its figures.
FIGURES_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
FIGURES_REPORT ?= $(FIGURES_SIGNOFF)/report.json
FIGURES_DRC ?= $(FIGURES_SIGNOFF)/drc/violations.txt
FIGURES_DEF ?= $(FLOW)/$(FINAL_STAGE).def
FIGURES_SKEW ?= $(FLOW)/$(FINAL_STAGE)_skew.rpt
FIGURES_CHAINS ?= $(FLOW)/6_chains.txt
FIGURES_HANDOFF ?= $(HANDOFF)
FIGURES_NETLIST ?= $(FIGURES_HANDOFF)/$(DESIGN).v
FIGURES_SPEF ?= $(FIGURES_HANDOFF)/$(DESIGN).spef
FIGURES_PINS ?= $(FIGURES_HANDOFF)/$(DESIGN)_pins.txt
FIGURES_WORK ?= $(BUILD)/integration$(GRADE_SUFFIX)
FIGURES_PAGE ?= doc/integration_figures$(GRADE_SUFFIX).rst
FIGURES_RUNS := func_SS func_FF shift_SS shift_FF
FIGURES_TIMING = $(foreach run,$(FIGURES_RUNS),$(FIGURES_WORK)/timing_$(run).txt)

# The kit's clock gates time CLK to GCLK only when ENA or SE is high. Under the case analysis on
# scan_en in shift mode the timer drops those arcs, so no clock reaches a flop behind a gate. The
# run-time copy of the libraries leaves that condition out.
GATE_CONDITION := ^ *when : "(ENA) + (!ENA \* SE)";$$
$(FIGURES_WORK)/lib/libraries.sum: $(LIB_DIR)/libraries.sum
	rm -rf $(FIGURES_WORK)/lib
	mkdir -p $(FIGURES_WORK)/lib
	cp -r $(LIB_DIR)/SS $(LIB_DIR)/FF $(LIB_DIR)/*.lib $(FIGURES_WORK)/lib/
	grep -q '$(GATE_CONDITION)' $(FIGURES_WORK)/lib/SS/*SEQ_LVT*.lib
	sed -i '/$(GATE_CONDITION)/d' $(FIGURES_WORK)/lib/*/*SEQ*.lib
	cd $(FIGURES_WORK)/lib && sha256sum */*.lib *.lib > libraries.sum

# The timer runs follow a sum of their inputs, so that the figures never start a build of the views.
# The sum file changes only when an input does.
$(FIGURES_WORK)/inputs.sum: integration-inputs
	@mkdir -p $(FIGURES_WORK)
	@sha256sum $(FIGURES_NETLIST) $(FIGURES_SPEF) scripts/integration_timing.tcl constraints/func$(TIMING_SUFFIX).sdc \
	    constraints/shift$(TIMING_SUFFIX).sdc > $@.new || (rm -f $@.new; exit 1)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One timer run a mode and corner, on the hand-off netlist and parasitics. Only the functional runs
# measure the clock arrival.
$(FIGURES_WORK)/timing_%.txt: $(FIGURES_WORK)/lib/libraries.sum $(FIGURES_WORK)/inputs.sum
	LIB_DIR=$(FIGURES_WORK)/lib FIGURES_NETLIST=$(FIGURES_NETLIST) FIGURES_SPEF=$(FIGURES_SPEF) DESIGN=$(DESIGN) \
	    FIGURES_SDC=constraints/$(word 1,$(subst _, ,$*))$(TIMING_SUFFIX).sdc FIGURES_CORNER=$(word 2,$(subst _, ,$*)) \
	    FIGURES_CLOCKS=$(if $(filter func_%,$*),1,0) \
	    timeout 1200 sta -no_init -no_splash -threads 1 -exit scripts/integration_timing.tcl > $@.log 2>&1; \
	    status=$$?; grep -E '^(corner|FAIL|Error|timing figures)' $@.log; \
	    test $$status -eq 0 && grep -q '^timing figures: done' $@.log
	mv $@.log $@

# $(call integration_figures,SKEW,CHAINS,PAGE)
integration_figures = $(INTEGRATION_PYTHON) scripts/integration_figures.py --report $(FIGURES_REPORT) \
    --def $(FIGURES_DEF) --netlist $(FIGURES_NETLIST) --pins $(FIGURES_PINS) --chains $(2) --skew $(1) \
    --drc $(FIGURES_DRC) --func-sdc constraints/func$(TIMING_SUFFIX).sdc --shift-sdc constraints/shift$(TIMING_SUFFIX).sdc \
    --timing $(foreach run,$(FIGURES_RUNS),$(subst _,:,$(run))=$(FIGURES_WORK)/timing_$(run).txt) --out $(3) \
    $(if $(filter 1ghz,$(GRADE)),--grade '1 GHz') $(if $(filter compact,$(GRADE)),--derivative compact)$(if $(filter prp256,$(GRADE)),--derivative 'PRP pool')

integration-figures: $(FIGURES_TIMING)
	$(call integration_figures,$(FIGURES_SKEW),$(FIGURES_CHAINS),$(FIGURES_PAGE))
	python3 -c '$(INTEGRATION_RST_CHECK)' $(FIGURES_PAGE)

# The script must stop on a missing report and on a line it cannot read, and write no page.
integration-figures-fault: $(FIGURES_TIMING)
	mkdir -p $(FIGURES_WORK)/faults
	rm -f $(FIGURES_WORK)/faults/*.rst
	$(call integration_figures,$(FIGURES_WORK)/faults/no_skew.rpt,$(FIGURES_CHAINS),$(FIGURES_WORK)/faults/missing.rst) \
	    > $(FIGURES_WORK)/faults/missing.log 2>&1; status=$$?; cat $(FIGURES_WORK)/faults/missing.log; \
	    test $$status -ne 0 && grep -q 'FAIL skew report .* is missing' $(FIGURES_WORK)/faults/missing.log \
	    && test ! -e $(FIGURES_WORK)/faults/missing.rst
	sed '3s/ core_clk / core_clk x/' $(FIGURES_CHAINS) > $(FIGURES_WORK)/faults/chains.txt
	! cmp -s $(FIGURES_CHAINS) $(FIGURES_WORK)/faults/chains.txt
	$(call integration_figures,$(FIGURES_SKEW),$(FIGURES_WORK)/faults/chains.txt,$(FIGURES_WORK)/faults/garbled.rst) \
	    > $(FIGURES_WORK)/faults/garbled.log 2>&1; status=$$?; cat $(FIGURES_WORK)/faults/garbled.log; \
	    test $$status -ne 0 && grep -q 'FAIL cannot read' $(FIGURES_WORK)/faults/garbled.log \
	    && test ! -e $(FIGURES_WORK)/faults/garbled.rst
	@echo "integration figures: both faults refused"
