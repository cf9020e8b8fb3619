HANDOFF_CHECKS = $(CHECKS)/handoff
VIEWS_DIR ?= views$(if $(GRADE),/$(GRADE))
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_NAME ?= $(DESIGN)
RELEASE ?= 1.7
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_pins.txt $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(call view_suffix,$(corner)).lib)
HANDOFF_CLOCKS := core_clk $(if $(filter 1ghz,$(GRADE)),1000,1111) pcie_clk 2000
HANDOFF_THREADS := 4

# The 1 GHz grade and the PRP pool derivative take the 900 MHz grade's slot, the compact derivative
# its pin order in a smaller die.
SLOT_CHECK := $(if $(filter 1ghz prp256,$(GRADE)),handoff-pin-compat-check,$(if $(filter compact,$(GRADE)),handoff-pin-order-check))
SLOT_FAULT := $(if $(filter 1ghz prp256,$(GRADE)),fault-handoff-pin-compat,$(if $(filter compact,$(GRADE)),fault-handoff-pin-order-compat))
HANDOFF_CHECK_LIST := handoff-lef-check handoff-liberty-check handoff-netlist-check handoff-sdc-check $(SLOT_CHECK)
HANDOFF_FAULTS := fault-handoff-m7 fault-handoff-pin fault-handoff-pin-order fault-handoff-liberty \
    fault-handoff-parasitics fault-handoff-slvt fault-handoff-sdc $(SLOT_FAULT)

.PHONY: views handoff-check handoff-check-faults $(HANDOFF_CHECK_LIST) $(HANDOFF_FAULTS)

# MANIFEST
# Sizes and sums of the delivered files, the commit, and the sign-off run that judged this layout, if
# there is one. make signoff writes it again once its run is done.
write_manifest = python3 scripts/handoff_manifest.py --folder $(HANDOFF) --files $(notdir $(HANDOFF_FILES)) \
    --release $(RELEASE) --config $(SIGNOFF_CONFIG) --report $(SIGNOFF_REPORT) --signed $(DESIGN).def=def $(DESIGN).gds=gds --design $(DESIGN)

# COMMITTED VIEWS
# The views carry their own first line naming make handoff, so the copies equal the built files.
views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# CHECKS
handoff-check:
	@failed=""; for check in $(HANDOFF_CHECK_LIST); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; echo "hand-off checks: all passed"

handoff-check-faults:
	@failed=""; for fault in $(HANDOFF_FAULTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$fault || failed="$$failed $$fault"; done; \
	if [ -n "$$failed" ]; then echo "faults not refused:$$failed"; exit 1; fi; echo "hand-off check faults: all refused"

$(HANDOFF_CHECKS):
	mkdir -p $@

# $(call handoff_lef,LEF,PIN_ORDER,LOG)
handoff_lef = $(CHECK_PYTHON) scripts/handoff_lef.py --lef $(1) --pins $(2) --def $(HANDOFF)/$(DESIGN).def \
    --kit-lef $(KIT_LEFS) --macro $(DESIGN) > $(3) 2>&1

# $(call handoff_liberty,CORNER,VIEW,LOG): the block's own timing at the corner against its view.
handoff_liberty = python3 scripts/handoff_liberty.py --corner $(1) --view $(2) --netlist $(HANDOFF)/$(DESIGN).v \
    --spef $(HANDOFF)/$(DESIGN).spef --sdc $(HANDOFF)/views.sdc --lib-dir $(LIB_DIR) --design $(DESIGN) \
    --threads $(HANDOFF_THREADS) --work $(basename $(3)) > $(3) 2>&1

# $(call handoff_netlist,NETLIST,SPEF,LOG): Vt census, then parasitics on every loaded net.
handoff_netlist = { $(CHECK_PYTHON) scripts/vt_census.py --netlist $(1) --gds $(HANDOFF)/$(DESIGN).gds --top $(DESIGN); \
    census=$$?; LIB_DIR=$(LIB_DIR) HANDOFF_NETLIST=$(1) HANDOFF_SPEF=$(2) HANDOFF_DESIGN=$(DESIGN) \
    timeout 900 sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_parasitics.tcl; \
    parasitics=$$?; test $$census -eq 0 -a $$parasitics -eq 0; } > $(3) 2>&1

# $(call handoff_sdc,SDC,LOG)
handoff_sdc = LIB_DIR=$(LIB_DIR) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v HANDOFF_DESIGN=$(DESIGN) HANDOFF_SDC=$(1) \
    HANDOFF_SDC_LOG=$(2).read HANDOFF_CLOCKS="$(HANDOFF_CLOCKS)" \
    timeout 900 sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl > $(2) 2>&1

handoff-lef-check: | $(HANDOFF_CHECKS)
	$(call handoff_lef,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN)_pins.txt,$(HANDOFF_CHECKS)/lef.log); \
	    status=$$?; grep -v '^Warning' $(HANDOFF_CHECKS)/lef.log; test $$status -eq 0

# One corner after another, each in two timer runs of its own.
handoff-liberty-check: | $(HANDOFF_CHECKS)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	    view=$(HANDOFF)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).lib; \
	    $(call handoff_liberty,$$corner,$$view,$(HANDOFF_CHECKS)/liberty_$$corner.log) || failed=1; \
	    cat $(HANDOFF_CHECKS)/liberty_$$corner.log; done; test $$failed -eq 0

handoff-netlist-check: | $(HANDOFF_CHECKS)
	$(call handoff_netlist,$(HANDOFF)/$(DESIGN).v,$(HANDOFF)/$(DESIGN).spef,$(HANDOFF_CHECKS)/netlist.log); \
	    status=$$?; grep -v '^Warning 1212' $(HANDOFF_CHECKS)/netlist.log; test $$status -eq 0

# PIN COMPATIBILITY
# A grade must fit the 900 MHz grade's slot: the same SIZE, PIN sections and pin order as its
# committed views.
PIN_REFERENCE_LEF := views/$(DESIGN).lef
PIN_REFERENCE_ORDER := views/$(DESIGN)_pins.txt
# $(call pin_compat,LEF,PIN_ORDER,LOG)
pin_compat = python3 scripts/pin_compat.py --reference-lef $(PIN_REFERENCE_LEF) --reference-pins $(PIN_REFERENCE_ORDER) \
    --lef $(1) --pins $(2) --macro $(DESIGN) > $(3) 2>&1

handoff-pin-compat-check: | $(HANDOFF_CHECKS)
	$(call pin_compat,$(HANDOFF)/$(DESIGN).lef,$(HANDOFF)/$(DESIGN)_pins.txt,$(HANDOFF_CHECKS)/pin_compat.log); \
	    status=$$?; cat $(HANDOFF_CHECKS)/pin_compat.log; test $$status -eq 0

# The compact derivative keeps every port on the same edge and layer, in the same order along it, with
# its pins spread over its own smaller die.
# $(call pin_order_compat,PIN_ORDER,LOG)
pin_order_compat = python3 scripts/pin_order_compat.py --reference-pins $(PIN_REFERENCE_ORDER) \
    --reference-lef $(PIN_REFERENCE_LEF) --pins $(1) --lef $(HANDOFF)/$(DESIGN).lef --macro $(DESIGN) > $(2) 2>&1

handoff-pin-order-check: | $(HANDOFF_CHECKS)
	$(call pin_order_compat,$(HANDOFF)/$(DESIGN)_pins.txt,$(HANDOFF_CHECKS)/pin_order_compat.log); \
	    status=$$?; cat $(HANDOFF_CHECKS)/pin_order_compat.log; test $$status -eq 0

handoff-sdc-check: | $(HANDOFF_CHECKS)
	$(call handoff_sdc,$(HANDOFF)/$(DESIGN).sdc,$(HANDOFF_CHECKS)/sdc.log); \
	    status=$$?; grep -v '^Warning 1212' $(HANDOFF_CHECKS)/sdc.log; test $$status -eq 0

# FAULTS
# Each fault is a bad copy of one view, which its check must refuse with the reason. The logs go
# where the own checks' faults go, so refused reads them.
# The abstract blocks all of M7 again, as the bloated abstract did.
fault-handoff-m7: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py whole-m7 $(HANDOFF)/$(DESIGN).lef $(CHECKS)/faults/whole_m7.lef
	$(call handoff_lef,$(CHECKS)/faults/whole_m7.lef,$(HANDOFF)/$(DESIGN)_pins.txt,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,LEF M7 shapes lie over reserved stripes)

# One pin of the abstract stands one M5 track east of its routed place.
fault-handoff-pin: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py moved-pin $(HANDOFF)/$(DESIGN).lef $(CHECKS)/faults/moved_pin.lef
	$(call handoff_lef,$(CHECKS)/faults/moved_pin.lef,$(HANDOFF)/$(DESIGN)_pins.txt,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,LEF pins differ from the routed DEF)

# One west pin of the pin order is listed on the other layer.
fault-handoff-pin-order: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py swapped-layer $(HANDOFF)/$(DESIGN)_pins.txt $(CHECKS)/faults/pins.txt
	$(call handoff_lef,$(HANDOFF)/$(DESIGN).lef,$(CHECKS)/faults/pins.txt,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,pins of the pin order differ from the routed DEF)

# The slow view asks 2 ps less setup of desc_tdata[0] than the block needs (6 ps off the banded tables).
fault-handoff-liberty: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py earlier-setup $(HANDOFF)/$(DESIGN)_ss.lib $(CHECKS)/faults/early_setup.lib
	$(call handoff_liberty,SS,$(CHECKS)/faults/early_setup.lib,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,desc_tdata\[0\]: latest input arrival for setup .* optimistic)

# The parasitics of one loaded net are left out.
fault-handoff-parasitics: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py dropped-net $(HANDOFF)/$(DESIGN).spef $(CHECKS)/faults/dropped_net.spef
	$(call handoff_netlist,$(HANDOFF)/$(DESIGN).v,$(CHECKS)/faults/dropped_net.spef,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,FAIL 1 loaded nets carry no parasitics)

# One inverter of the hand-off netlist becomes its SLVT twin.
fault-handoff-slvt: | $(CHECKS)/faults
	sed '0,/^ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SL /' $(HANDOFF)/$(DESIGN).v > $(CHECKS)/faults/handoff_slvt.v
	! cmp -s $(HANDOFF)/$(DESIGN).v $(CHECKS)/faults/handoff_slvt.v
	$(call handoff_netlist,$(CHECKS)/faults/handoff_slvt.v,$(HANDOFF)/$(DESIGN).spef,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,netlist has 1 SLVT instances)

# One port of the hand-off constraints gets a name that the netlist lacks.
fault-handoff-sdc: | $(CHECKS)/faults
	sed '0,/get_ports {\([a-z_]*\)\[/s//get_ports {\1_renamed[/' $(HANDOFF)/$(DESIGN).sdc > $(CHECKS)/faults/renamed_port.sdc
	! cmp -s $(HANDOFF)/$(DESIGN).sdc $(CHECKS)/faults/renamed_port.sdc
	$(call handoff_sdc,$(CHECKS)/faults/renamed_port.sdc,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,not found)

# One pin of the grade's abstract stands one M5 track east of the 900 MHz grade's.
fault-handoff-pin-compat: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py moved-pin $(HANDOFF)/$(DESIGN).lef $(CHECKS)/faults/grade_moved_pin.lef
	$(call pin_compat,$(CHECKS)/faults/grade_moved_pin.lef,$(HANDOFF)/$(DESIGN)_pins.txt,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,FAIL 1 PIN sections changed)

# Two east pins of one layer trade places in the derivative's pin order.
fault-handoff-pin-order-compat: | $(CHECKS)/faults
	$(CHECK_PYTHON) scripts/handoff_faults.py swapped-names $(HANDOFF)/$(DESIGN)_pins.txt $(CHECKS)/faults/swapped_names.txt
	$(call pin_order_compat,$(CHECKS)/faults/swapped_names.txt,$(CHECKS)/faults/$@.log); \
	    status=$$?; $(call refused,$@,FAIL east edge out of order)
