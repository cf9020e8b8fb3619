include tools/checks_tools.mk

BUILD ?= build
FLOW ?= $(BUILD)/flow
DESIGN ?= vblk_xlat
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(BUILD)/flow/lib
SDC ?= constraints/func.sdc
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS := $(BUILD)/checks$(GRADE_SUFFIX)
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 4

# INPUTS
# The final run's views. Point them at a stage's outputs to check that stage.
HANDOFF ?= $(BUILD)/handoff
CHECK_NETLIST ?= $(HANDOFF)/$(DESIGN).v
CHECK_DEF ?= $(HANDOFF)/$(DESIGN).def
CHECK_GDS ?= $(HANDOFF)/$(DESIGN).gds
CHECK_SPEF ?= $(HANDOFF)/$(DESIGN).spef
CHECK_CHAINS ?= $(FLOW)/6_chains.txt
CHECK_START_DEF ?= $(FLOW)/2_scan_swap.def
GDS_M7_LAYER ?= 70/0
SPARE_STAGE_DEF ?= $(FLOW)/5_spares.def
SPARE_MIX ?= flow/spare_mix.txt
# A list of the spares that a metal-only change has used. No layout of the head has one.
SPARE_USED ?=

# The check's own bounds on the tree; the specification sets none.
CLOCK_SKEW_PERCENT ?= 10
CLOCK_SRAM_LEAD_PERCENT ?= 20
CLOCK_INSERTION_PS ?= 600
CLOCK_FANOUT ?= 64
CLOCK_CORNERS ?= SS FF

KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(SRAM_LEFS)
RVT_MODELS = $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SRAM_MODELS := $(addprefix sim/macros/,$(addsuffix .sv,$(SRAM_MASTERS)))

OWN_CHECKS := scan-shift-check reset-x-check vt-census outline-check m7-check clock-tree-check spare-check
OWN_FAULTS := fault-scan-enable fault-scan-length fault-reset fault-vt-netlist fault-vt-gds \
    fault-outline fault-start-utilization fault-m7 fault-clock-tree fault-sram-clock \
    fault-spare-count fault-spare-distance fault-spare-untied fault-spare-loaded fault-spare-chain fault-spare-resized \
    fault-spare-listed

.PHONY: vt-area leakage own-checks own-checks-faults $(OWN_CHECKS) $(OWN_FAULTS) reset-x-rtl reset-x-netlist

# Every check runs, and the target fails if any of them failed.
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

own-checks-faults:
	@failed=""; for fault in $(OWN_FAULTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$fault || failed="$$failed $$fault"; done; \
	if [ -n "$$failed" ]; then echo "faults not refused:$$failed"; exit 1; fi; echo "own check faults: all refused"

$(CHECKS) $(CHECKS)/faults:
	mkdir -p $@

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT cells have the same functions, so a
# run-time copy with the names changed serves them; the copy leaves out the primitives, which the RVT files define.
$(CHECKS)/lvt_models.v: $(RVT_MODELS) | $(CHECKS)
	test -n "$(RVT_MODELS)"
	cat $(RVT_MODELS) | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# $(call netlist_files,NETLIST,BENCH,LIST)
netlist_files = printf '%s\n' $(abspath $(1) $(RVT_MODELS) $(CHECKS)/lvt_models.v $(SRAM_MODELS) $(2)) > $(3)

# SCAN SHIFT
scan-shift-check: $(CHECKS)/lvt_models.v
	test -f $(CHECK_NETLIST) || (echo "scan shift: $(CHECK_NETLIST) is missing"; exit 1)
	test -f $(CHECK_CHAINS) || (echo "scan shift: $(CHECK_CHAINS) is missing"; exit 1)
	$(call netlist_files,$(CHECK_NETLIST),scripts/scan_shift_tb.sv,$(CHECKS)/scan_shift.f)
	$(call simulate_netlist,$(CHECKS)/scan_shift.f,scan_shift_tb,$(CHECKS)/scan_shift.log,+chains=$(abspath $(CHECK_CHAINS))); \
	    status=$$?; grep -E '^(chain|SCAN)' $(CHECKS)/scan_shift.log; \
	    test $$status -eq 0 && grep -q '^SCAN PASS' $(CHECKS)/scan_shift.log

# FOUR-STATE RESET
reset-x-check:
	@failed=0; for part in reset-x-rtl reset-x-netlist; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || failed=1; done; test $$failed -eq 0

reset-x-rtl: | $(CHECKS)
	printf '%s\n' $(abspath $(RTL) sim/macros/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) scripts/reset_x_tb.sv) > $(CHECKS)/reset_rtl.f
	$(call simulate,$(CHECKS)/reset_rtl.f,reset_x_tb,$(CHECKS)/reset_rtl.log,); \
	    status=$$?; echo "RTL:"; grep -E 'samples|not checked|^RESET' $(CHECKS)/reset_rtl.log; \
	    test $$status -eq 0 && grep -q '^RESET X PASS' $(CHECKS)/reset_rtl.log

reset-x-netlist: $(CHECKS)/lvt_models.v
	test -f $(CHECK_NETLIST) || (echo "reset X: $(CHECK_NETLIST) is missing"; exit 1)
	$(call netlist_files,$(CHECK_NETLIST),scripts/reset_x_tb.sv,$(CHECKS)/reset_netlist.f)
	$(call simulate_netlist,$(CHECKS)/reset_netlist.f,reset_x_tb,$(CHECKS)/reset_netlist.log,+netlist); \
	    status=$$?; echo "netlist:"; grep -E 'samples|not checked|^RESET' $(CHECKS)/reset_netlist.log; \
	    test $$status -eq 0 && grep -q '^RESET X PASS' $(CHECKS)/reset_netlist.log

# VT CENSUS
vt-census: | $(CHECKS)
	$(CHECK_PYTHON) scripts/vt_census.py --netlist $(CHECK_NETLIST) --gds $(CHECK_GDS) --top $(DESIGN) \
	    > $(CHECKS)/vt_census.log 2>&1; status=$$?; cat $(CHECKS)/vt_census.log; test $$status -eq 0

# VT AREA
# A report beside the census: count and area of each Vt in the final layout, logic and fill apart.
vt-area: | $(CHECKS)
	$(CHECK_PYTHON) scripts/vt_area.py --def $(FLOW)/$(FINAL_STAGE).def \
	    --lef $(filter %_R_1x_220121a.lef %_L_1x_220121a.lef,$(KIT_LEFS)) > $(CHECKS)/vt_area.txt 2>&1; \
	    status=$$?; cat $(CHECKS)/vt_area.txt; test $$status -eq 0

# LEAKAGE
# Leakage of the hand-off netlist by group at TT and SS, one timer run a corner.
leakage: | $(CHECKS)
	@failed=0; for corner in TT SS; do LIB_DIR=$(LIB_DIR) LEAKAGE_CORNER=$$corner LEAKAGE_NETLIST=$(CHECK_NETLIST) \
	    LEAKAGE_DESIGN=$(DESIGN) timeout 600 sta -no_init -no_splash -exit scripts/leakage.tcl \
	    > $(CHECKS)/leakage_$$corner.log 2>&1 || failed=1; grep -E '^(TT|SS|FAIL) ' $(CHECKS)/leakage_$$corner.log; done; \
	    test $$failed -eq 0

# OUTLINE AND STARTING UTILIZATION
# The compact derivative's outline counts the spare cells and their ties at 70%.
OUTLINE_OPTIONS := $(if $(filter compact,$(GRADE)),--utilization 70 --spares-def $(SPARE_STAGE_DEF))
outline-check: | $(CHECKS)
	python3 scripts/outline_check.py --start-def $(CHECK_START_DEF) --final-def $(CHECK_DEF) --lef $(KIT_LEFS) \
	    $(OUTLINE_OPTIONS) > $(CHECKS)/outline.log 2>&1; status=$$?; cat $(CHECKS)/outline.log; test $$status -eq 0

# M7 RESERVATION
m7-check: | $(CHECKS)
	$(CHECK_PYTHON) scripts/m7_reservation.py --def $(CHECK_DEF) --gds $(CHECK_GDS) --gds-layer $(GDS_M7_LAYER) \
	    --lef $(KIT_LEFS) > $(CHECKS)/m7.log 2>&1; status=$$?; grep -v '^Warning' $(CHECKS)/m7.log; test $$status -eq 0

# SPARE CELLS
# $(call spare_check,DEF)
spare_check = $(CHECK_PYTHON) scripts/spare_check.py --final-def $(1) --stage-def $(SPARE_STAGE_DEF) \
    --mix $(SPARE_MIX) --chains $(CHECK_CHAINS) --lef $(KIT_LEFS) $(if $(SPARE_USED),--used $(SPARE_USED))
# $(call plant_spare,KIND,DEF)
plant_spare = $(CHECK_PYTHON) scripts/plant_spare_fault.py $(1) $(CHECK_DEF) $(2) --lef $(KIT_LEFS)

spare-check: | $(CHECKS)
	$(call spare_check,$(CHECK_DEF)) > $(CHECKS)/spare.log 2>&1; status=$$?; cat $(CHECKS)/spare.log; test $$status -eq 0

# CLOCK SKEW AND INSERTION DELAY
# One timer run a corner, so that no figure mixes two corners.
# $(call clock_tree,DEF,LOG_STEM)
clock_tree = failed=0; for corner in $(CLOCK_CORNERS); do \
    CHECK_DEF=$(1) CHECK_SPEF=$(if $(wildcard $(CHECK_SPEF)),$(CHECK_SPEF)) CHECK_CORNER=$$corner \
    KIT_DIR=$(KIT_DIR) LIB_DIR=$(LIB_DIR) SDC=$(SDC) CLOCK_SKEW_PERCENT=$(CLOCK_SKEW_PERCENT) \
    CLOCK_SRAM_LEAD_PERCENT=$(CLOCK_SRAM_LEAD_PERCENT) \
    CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) CLOCK_FANOUT=$(CLOCK_FANOUT) \
    timeout 900 $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(2)_$$corner.log 2>&1 || failed=1; \
    grep -E '^(corner|core_clk|pcie_clk|FAIL|clock tree)' $(2)_$$corner.log; done; test $$failed -eq 0

clock-tree-check: | $(CHECKS)
	$(call clock_tree,$(CHECK_DEF),$(CHECKS)/clock_tree)

# INSERTION DELAY BY LEVEL
# A report beside the check: each clock's insertion delay split into its stages, one timer run a
# clock and corner. The timer's messages stay in the .log, the report goes to the .txt.
CLOCK_DELAY_DEF ?= $(FLOW)/$(FINAL_STAGE).def
CLOCK_DELAY_SPEF ?= $(FLOW)/$(FINAL_STAGE).spef
CLOCK_DELAY_CLOCKS ?= core_clk pcie_clk

.PHONY: clock-delay
clock-delay: | $(CHECKS)
	@failed=""; for clock in $(CLOCK_DELAY_CLOCKS); do for corner in $(CLOCK_CORNERS); do \
	    stem=$(CHECKS)/clock_delay_$${clock}_$$corner; \
	    CLOCK_DELAY_DEF=$(CLOCK_DELAY_DEF) CLOCK_DELAY_SPEF=$(CLOCK_DELAY_SPEF) CLOCK_DELAY_CLOCK=$$clock \
	    CLOCK_DELAY_CORNER=$$corner KIT_DIR=$(KIT_DIR) LIB_DIR=$(LIB_DIR) SDC=$(SDC) \
	    timeout 1800 $(CHECK_OPENROAD) scripts/clock_delay.tcl > $$stem.log 2>&1; status=$$?; \
	    grep -v -E '^\[(INFO|WARNING) ' $$stem.log > $$stem.txt; \
	    grep -E '^(FAIL|Error|[a-z_]+: insertion delay)' $$stem.txt; \
	    if [ $$status -ne 0 ] || ! grep -q '^clock delay (.*): done' $$stem.txt; then \
	        failed="$$failed $${clock}_$$corner"; fi; done; done; \
	if [ -n "$$failed" ]; then echo "clock delay failed:$$failed"; exit 1; fi; echo "clock delay: reports in $(CHECKS)"

# FAULTS
# Each fault is planted in a copy of a check's input. The check must fail, and say why.
# $(call refused,NAME,MESSAGE) reads the log of the fault's run, whose status is in $$status.
refused = if [ $$status -eq 0 ]; then echo "fault $(1): the check passed"; exit 1; fi; \
    if ! grep -q -e '$(2)' $(CHECKS)/faults/$(1).log; then \
        echo "fault $(1): the check failed without '$(2)'"; tail -5 $(CHECKS)/faults/$(1).log; exit 1; fi; \
    echo "fault $(1): refused, '$(2)'"

# One scan flop has its scan enable tied low, so it breaks its chain.
fault-scan-enable: $(CHECKS)/lvt_models.v | $(CHECKS)/faults
	sed '0,/\.SE(scan_enable_[0-9_]*net)/s//.SE(1'"'"'b0)/' $(CHECK_NETLIST) > $(CHECKS)/faults/scan_enable.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS)/faults/scan_enable.v
	$(call netlist_files,$(CHECKS)/faults/scan_enable.v,scripts/scan_shift_tb.sv,$(CHECKS)/faults/scan_enable.f)
	$(call simulate_netlist,$(CHECKS)/faults/scan_enable.f,scan_shift_tb,$(CHECKS)/faults/$@.log,+chains=$(abspath $(CHECK_CHAINS))); \
	    status=$$?; $(call refused,$@,SCAN FAIL 1 of 16)

# Chain 4 is listed one flop longer than it is.
fault-scan-length: $(CHECKS)/lvt_models.v | $(CHECKS)/faults
	awk '{ if ($$1 == 4) $$3 += 1; print }' $(CHECK_CHAINS) > $(CHECKS)/faults/chains.txt
	$(call netlist_files,$(CHECK_NETLIST),scripts/scan_shift_tb.sv,$(CHECKS)/faults/scan_length.f)
	$(call simulate_netlist,$(CHECKS)/faults/scan_length.f,scan_shift_tb,$(CHECKS)/faults/$@.log,+chains=$(abspath $(CHECKS)/faults/chains.txt)); \
	    status=$$?; $(call refused,$@,chain shorter than listed)

# The ingress count loses its reset, so desc_tready stays unknown.
fault-reset: | $(CHECKS)/faults
	sed "/^      count <= '0;$$/d" rtl/desc_ingress.sv > $(CHECKS)/faults/desc_ingress.sv
	! cmp -s rtl/desc_ingress.sv $(CHECKS)/faults/desc_ingress.sv
	printf '%s\n' $(abspath $(filter-out rtl/desc_ingress.sv,$(RTL)) $(CHECKS)/faults/desc_ingress.sv \
	    sim/macros/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS) scripts/reset_x_tb.sv) > $(CHECKS)/faults/reset.f
	$(call simulate,$(CHECKS)/faults/reset.f,reset_x_tb,$(CHECKS)/faults/$@.log,); \
	    status=$$?; $(call refused,$@,desc_tready  samples.*FAIL)

# One inverter of the netlist becomes its SLVT twin.
fault-vt-netlist: | $(CHECKS)/faults
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECKS)/faults/slvt.v
	! cmp -s $(CHECK_NETLIST) $(CHECKS)/faults/slvt.v
	$(CHECK_PYTHON) scripts/vt_census.py --netlist $(CHECKS)/faults/slvt.v --gds $(CHECK_GDS) \
	    > $(CHECKS)/faults/$@.log 2>&1; status=$$?; $(call refused,$@,netlist has 1 SLVT instances)

# The GDS gets one SLVT cell, drawn with the SLVT implant.
fault-vt-gds: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/plant_slvt_cell.py $(CHECK_GDS) $(CHECKS)/faults/slvt.gds $(DESIGN)
	$(CHECK_PYTHON) scripts/vt_census.py --netlist $(CHECK_NETLIST) --gds $(CHECKS)/faults/slvt.gds \
	    > $(CHECKS)/faults/$@.log 2>&1; status=$$?; $(call refused,$@,GDS places 1 SLVT cells)

# The die is turned on its side.
fault-outline: | $(CHECKS)/faults
	awk '/^DIEAREA/ { print "DIEAREA ( " $$3 " " $$4 " ) ( " $$8 " " $$7 " ) ;"; next } { print }' \
	    $(CHECK_DEF) > $(CHECKS)/faults/outline.def
	python3 scripts/outline_check.py --start-def $(CHECK_START_DEF) --final-def $(CHECKS)/faults/outline.def \
	    --lef $(KIT_LEFS) $(OUTLINE_OPTIONS) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,final die is not wider west to east)

# The core of the starting layout loses its top 20 rows.
fault-start-utilization: | $(CHECKS)/faults
	top=$$(awk '/^ROW / && $$5 > top { top = $$5 } END { print top }' $(CHECK_START_DEF)); \
	awk -v cut=$$((top - 20 * 270)) '/^ROW / && $$5 > cut { next } { print }' $(CHECK_START_DEF) \
	    > $(CHECKS)/faults/start.def
	! cmp -s $(CHECK_START_DEF) $(CHECKS)/faults/start.def
	python3 scripts/outline_check.py --start-def $(CHECKS)/faults/start.def --final-def $(CHECK_DEF) \
	    --lef $(KIT_LEFS) $(OUTLINE_OPTIONS) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; $(call refused,$@,starting utilization)

# One signal net gets an M7 wire in the first reserved stripe, ahead of its own routing if it has any.
fault-m7: | $(CHECKS)/faults
	awk '/^NETS/ { nets = 1 } \
	    nets && !done && /^    - .* \+ USE SIGNAL ;$$/ { \
	        sub(/ \+ USE SIGNAL ;$$/, " + ROUTED M7 ( 3024 10000 ) ( * 20000 ) + USE SIGNAL ;"); done = 1 } \
	    nets && !done && /^ +\+ ROUTED / { \
	        sub(/\+ ROUTED /, "+ ROUTED M7 ( 3024 10000 ) ( * 20000 )\n      NEW "); done = 1 } { print }' \
	    $(CHECK_DEF) > $(CHECKS)/faults/m7.def
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/m7.def
	$(CHECK_PYTHON) scripts/m7_reservation.py --def $(CHECKS)/faults/m7.def --gds $(CHECK_GDS) \
	    --gds-layer $(GDS_M7_LAYER) --lef $(KIT_LEFS) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,signal shapes of 1 nets on reserved M7 tracks)

# One core_clk flop is taken off its leaf and hung on the root net.
fault-clock-tree: | $(CHECKS)/faults
	python3 scripts/detach_clock_sink.py $(CHECK_DEF) $(CHECKS)/faults/clock.def core_clk
	{ $(call clock_tree,$(CHECKS)/faults/clock.def,$(CHECKS)/faults/clock_tree); } > $(CHECKS)/faults/$@.log 2>&1; \
	    status=$$?; $(call refused,$@,core_clk: skew .* is over)

# One SRAM clock pin is hung on the root net, so it leads the registers by far more than the bound.
fault-sram-clock: | $(CHECKS)/faults
	python3 scripts/detach_clock_sink.py $(CHECK_DEF) $(CHECKS)/faults/sram_clock.def core_clk sram
	{ $(call clock_tree,$(CHECKS)/faults/sram_clock.def,$(CHECKS)/faults/sram_clock_tree); } > $(CHECKS)/faults/$@.log 2>&1; \
	    status=$$?; $(call refused,$@,core_clk: SRAM clock .* leads the register mean)

# One spare gate of the cluster nearest the core centre is deleted with its net pins.
fault-spare-count: | $(CHECKS)/faults
	$(call plant_spare,count,$(CHECKS)/faults/spare_count.def)
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/spare_count.def
	$(call spare_check,$(CHECKS)/faults/spare_count.def) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,spare count: cluster [0-9]* lacks)

# Every cluster within 45 um of the core's south-west corner is deleted, so the corner has no spares in reach.
fault-spare-distance: | $(CHECKS)/faults
	$(call plant_spare,distance,$(CHECKS)/faults/spare_distance.def)
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/spare_distance.def
	$(call spare_check,$(CHECKS)/faults/spare_distance.def) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,spare distance: [0-9]* cells lie farther)

# One input of a spare gate moves from its tie net to the nearest functional net.
fault-spare-untied: | $(CHECKS)/faults
	$(call plant_spare,untied,$(CHECKS)/faults/spare_untied.def)
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/spare_untied.def
	$(call spare_check,$(CHECKS)/faults/spare_untied.def) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,untied spare input)

# One load of a nearby functional net moves onto the output of a spare gate.
fault-spare-loaded: | $(CHECKS)/faults
	$(call plant_spare,loaded,$(CHECKS)/faults/spare_loaded.def)
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/spare_loaded.def
	$(call spare_check,$(CHECKS)/faults/spare_loaded.def) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,loaded spare output)

# One spare flop is stitched into the chain link nearest to it, between two chain flops.
fault-spare-chain: | $(CHECKS)/faults
	$(call plant_spare,chain,$(CHECKS)/faults/spare_chain.def)
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/spare_chain.def
	$(call spare_check,$(CHECKS)/faults/spare_chain.def) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,is in a scan chain)

# One spare gate takes another drive strength of its own function.
fault-spare-resized: | $(CHECKS)/faults
	$(call plant_spare,resized,$(CHECKS)/faults/spare_resized.def)
	! cmp -s $(CHECK_DEF) $(CHECKS)/faults/spare_resized.def
	$(call spare_check,$(CHECKS)/faults/spare_resized.def) > $(CHECKS)/faults/$@.log 2>&1; status=$$?; \
	    $(call refused,$@,resized spare)

# The list of used spares names one that is still tied and unloaded.
fault-spare-listed: | $(CHECKS)/faults
	{ $(if $(SPARE_USED),cat $(SPARE_USED);) echo "spare_0_xor2_0"; } > $(CHECKS)/faults/spares_listed.txt
	$(call spare_check,$(CHECK_DEF)) --used $(CHECKS)/faults/spares_listed.txt > $(CHECKS)/faults/$@.log 2>&1; \
	    status=$$?; $(call refused,$@,used spare: spare_0_xor2_0 is listed as used but is still tied)
