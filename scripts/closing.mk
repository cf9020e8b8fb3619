BUILD ?= build
DESIGN ?= vblk_xlat
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

# CLOSING FIGURES
# Tables of worst paths and known risks from the last sign-off run, for the closing record. The
# inputs are the live sign-off run and flow. Point them at a copy of a run to take its figures.
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_LIMITS ?= signoff/$(DESIGN).limits.toml
CLOSING_SIGNOFF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
CLOSING_REPORT ?= $(CLOSING_SIGNOFF)/report.json
CLOSING_FLOW ?= $(FLOW)
FINAL_STAGE ?= 9_final
CLOSING_DEF ?= $(CLOSING_FLOW)/$(FINAL_STAGE).def
CLOSING_OUT ?= $(BUILD)/closing$(GRADE_SUFFIX)
CLOSING_PYTHON ?= python3
CLOSING_OPENROAD := openroad -exit -no_init -no_splash -threads 4
CLOSING_MODES := func shift
CLOSING_CORNERS := SS FF
CLOSING_RUNS := $(foreach mode,$(CLOSING_MODES),$(foreach corner,$(CLOSING_CORNERS),$(mode)_$(corner)))
CLOSING_FIGURES := $(foreach run,$(CLOSING_RUNS),$(CLOSING_OUT)/timing/$(run)/figures.txt)
CLOSING_LEFS = $(SRAM_LEFS)
CLOSING_CONGESTION = $(CLOSING_FLOW)/8_1_congestion.rpt $(CLOSING_FLOW)/8_1_congestion_repaired.rpt
CLOSING_RST_CHECK := import docutils.core, sys; \
    docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={"halt_level": 2})

.PHONY: closing-figures closing-figures-fault

# The own timer runs must read the layout, constraints and libraries that sign-off read.
CLOSING_SDC := $(addprefix constraints/,$(addsuffix $(TIMING_SUFFIX).sdc,$(CLOSING_MODES)))
CLOSING_SCRIPTS = $(foreach mode,$(CLOSING_MODES),$(foreach corner,$(CLOSING_CORNERS),\
    $(CLOSING_SIGNOFF)/timing/$(mode)/$(corner)/sta.tcl))
$(CLOSING_OUT)/inputs.ok: $(CLOSING_REPORT) $(CLOSING_DEF) $(CLOSING_SDC) $(CLOSING_SCRIPTS)
	mkdir -p $(CLOSING_OUT)/timing
	$(CLOSING_PYTHON) scripts/closing_paths.py inputs --report $(CLOSING_REPORT) --def $(CLOSING_DEF) \
	    --config $(SIGNOFF_CONFIG) --suffix=$(TIMING_SUFFIX) \
	    --sdc $(CLOSING_SDC) --signoff $(CLOSING_SIGNOFF) --corners $(CLOSING_CORNERS) --out $(CLOSING_OUT)/timing
	touch $@

# TIMER RUNS
# One run for each mode and corner, on sign-off's extracted parasitics of that corner.
# $(call closing_run,MODE,CORNER)
define closing_run
$(CLOSING_OUT)/timing/$(1)_$(2)/figures.txt: $(CLOSING_OUT)/inputs.ok $(CLOSING_SIGNOFF)/parasitics/$(2).spef \
    constraints/$(1)$(TIMING_SUFFIX).sdc scripts/closing_timing.tcl
	KIT_DIR=$(KIT_DIR) CLOSING_DEF=$(CLOSING_DEF) CLOSING_SPEF=$(CLOSING_SIGNOFF)/parasitics/$(2).spef \
	    CLOSING_SDC=constraints/$(1)$(TIMING_SUFFIX).sdc CLOSING_LIBS=$(CLOSING_OUT)/timing/$(1)_$(2).libs \
	    CLOSING_RUN=$(CLOSING_OUT)/timing/$(1)_$(2) \
	    timeout 1800 $(CLOSING_OPENROAD) scripts/closing_timing.tcl > $(CLOSING_OUT)/timing/$(1)_$(2).log 2>&1 \
	    || (grep -h -e FAIL -e Error $(CLOSING_OUT)/timing/$(1)_$(2).log | tail -5; exit 1)
	test -s $$@
endef
$(foreach mode,$(CLOSING_MODES),$(foreach corner,$(CLOSING_CORNERS),$(eval $(call closing_run,$(mode),$(corner)))))

# TABLES
closing-figures: $(CLOSING_FIGURES)
	rm -f $(CLOSING_OUT)/paths.rst $(CLOSING_OUT)/risks.rst
	$(CLOSING_PYTHON) scripts/closing_paths.py table --report $(CLOSING_REPORT) --signoff $(CLOSING_SIGNOFF) \
	    --own $(CLOSING_OUT)/timing --def $(CLOSING_DEF) --out $(CLOSING_OUT)/paths.rst
	$(CLOSING_PYTHON) scripts/closing_risks.py --report $(CLOSING_REPORT) --def $(CLOSING_DEF) --lef $(CLOSING_LEFS) \
	    --route-log $(CLOSING_FLOW)/8_1_global_route.log --congestion $(CLOSING_CONGESTION) \
	    --own $(CLOSING_OUT)/timing --limits $(SIGNOFF_LIMITS) --out $(CLOSING_OUT)/risks.rst
	for table in paths risks; do $(CLOSING_PYTHON) -c '$(CLOSING_RST_CHECK)' $(CLOSING_OUT)/$$table.rst || exit 1; done
	@echo "closing figures: $(CLOSING_OUT)/paths.rst and $(CLOSING_OUT)/risks.rst"

# FAULTS
# The tables are made again from a copy of sign-off's reports with an empty func setup report at
# SS, and from a route log cut off before its congestion report. Both must be refused.
CLOSING_FAULT := $(CLOSING_OUT)/fault
closing-figures-fault: $(CLOSING_FIGURES)
	rm -rf $(CLOSING_FAULT)
	for mode in $(CLOSING_MODES); do for corner in $(CLOSING_CORNERS); do for check in setup hold; do \
	    mkdir -p $(CLOSING_FAULT)/timing/$$mode/$$corner && \
	    cp $(CLOSING_SIGNOFF)/timing/$$mode/$$corner/$$check.rpt $(CLOSING_FAULT)/timing/$$mode/$$corner/ || exit 1; \
	    done; done; done
	: > $(CLOSING_FAULT)/timing/func/SS/setup.rpt
	if $(CLOSING_PYTHON) scripts/closing_paths.py table --report $(CLOSING_REPORT) --signoff $(CLOSING_FAULT) \
	    --own $(CLOSING_OUT)/timing --def $(CLOSING_DEF) --out $(CLOSING_FAULT)/paths.rst > $(CLOSING_FAULT)/paths.log 2>&1; \
	    then echo "closing paths took an empty setup report"; exit 1; fi
	grep -q 'FAIL .*setup.rpt holds no path' $(CLOSING_FAULT)/paths.log
	test ! -e $(CLOSING_FAULT)/paths.rst
	grep -h FAIL $(CLOSING_FAULT)/paths.log
	sed '/Final congestion report/,$$d' $(CLOSING_FLOW)/8_1_global_route.log > $(CLOSING_FAULT)/8_1_global_route.log
	if $(CLOSING_PYTHON) scripts/closing_risks.py --report $(CLOSING_REPORT) --def $(CLOSING_DEF) --lef $(CLOSING_LEFS) \
	    --route-log $(CLOSING_FAULT)/8_1_global_route.log --own $(CLOSING_OUT)/timing \
	    --limits $(SIGNOFF_LIMITS) --out $(CLOSING_FAULT)/risks.rst > $(CLOSING_FAULT)/risks.log 2>&1; \
	    then echo "closing risks took a route log without its congestion report"; exit 1; fi
	grep -q 'FAIL .*has no final congestion report' $(CLOSING_FAULT)/risks.log
	test ! -e $(CLOSING_FAULT)/risks.rst
	grep -h FAIL $(CLOSING_FAULT)/risks.log
	@echo "closing figures: both faults refused"
