DESIGN := vblk_xlat
BUILD := build
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(FLOW)/lib
SDC := constraints/func.sdc
NETLIST := $(SYNTH)/$(DESIGN).v
SRAM_MASTERS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
SYNTH_THREADS := 4
PLACE_THREADS := 8

export KIT_DIR LIB_DIR SDC NETLIST
export FLOW_DIR := $(FLOW)

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-fault equivalence early ci-flow ci bench model FORCE
all: place

include tools/tools.mk

$(SYNTH) $(FLOW):
	mkdir -p $@

# INPUT SUMS
# Each step depends on a sum of the content of its inputs. The sum file is rewritten only when the
# content changes, so a step runs again only when one of its inputs really changed.
# $(call sum_rule,SUM_FILE,INPUTS)
define sum_rule
$(1): $(2) FORCE | $(SYNTH) $(FLOW)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# LIBRARIES WITHOUT SLVT
$(LIB_DIR)/libraries.sum: flow/setup.tcl | $(FLOW)
	tclsh flow/setup.tcl $(KIT_DIR) $(LIB_DIR)
	cd $(LIB_DIR) && sha256sum */*.lib *.lib > libraries.sum

# SYNTHESIS
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
$(SYNTH)/files.txt: FORCE | $(SYNTH)
	@printf '%s\n' $(abspath $(RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call sum_rule,$(SYNTH)/synth.sum,$(SYNTH)/files.txt $(RTL) tools/synth.tcl $(SDC) $(LIB_DIR)/libraries.sum))

synth: $(NETLIST)

# LAYOUT
# $(call stage_rule,NAME,SCRIPT,INPUTS)
define stage_rule
$(eval $(call sum_rule,$(FLOW)/$(1).sum,flow/common.tcl $(2) $(3)))
$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	$$(call layout_stage,$(2),$(FLOW)/$(1).log)
endef
$(eval $(call stage_rule,1_floorplan,flow/floorplan.tcl,$(NETLIST) $(SDC) $(LIB_DIR)/libraries.sum))
$(eval $(call stage_rule,2_scan_swap,flow/scan_swap.tcl,$(FLOW)/1_floorplan.odb $(SDC)))
$(eval $(call stage_rule,3_pins,flow/pins.tcl,$(FLOW)/2_scan_swap.odb $(SDC)))
$(eval $(call stage_rule,4_power,flow/power.tcl,$(FLOW)/3_pins.odb $(SDC)))
$(eval $(call stage_rule,5_global_place,flow/place.tcl,$(FLOW)/4_power.odb $(SDC)))
$(eval $(call stage_rule,6_scan_stitch,flow/scan_stitch.tcl,$(FLOW)/5_global_place.odb $(SDC)))

floorplan: $(FLOW)/4_power.odb
place: $(FLOW)/6_scan_stitch.odb

# PICTURE
# The router draws no pictures, so OpenROAD draws the placed DEF.
picture: $(FLOW)/6_scan_stitch.png
$(FLOW)/6_scan_stitch.png: $(FLOW)/6_scan_stitch.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW)/picture.log 2>&1 \
	    || (tail -20 $(FLOW)/picture.log; exit 1)
	test -s $@
	python3 flow/density_map.py $(FLOW)/6_scan_stitch.def $(FLOW)/6_density.png \
	    $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef $(addsuffix .lef,$(SRAM_MASTERS)))

# CHECKS
check-floorplan: $(FLOW)/6_scan_stitch.odb
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The same check on a copy of the placed DEF with one macro turned, which it must refuse.
check-floorplan-fault: $(FLOW)/6_scan_stitch.odb
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/\(fakeram_256x128 .*\) N ;/\1 S ;/' \
	    $(FLOW)/6_scan_stitch.def > $(FLOW)/fault_turned_macro.def
	if CHECK_DEF=$(FLOW)/fault_turned_macro.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(FLOW)/fault_turned_macro.log 2>&1; then echo "the check passed a turned macro"; exit 1; fi
	grep -h 'orientation' $(FLOW)/fault_turned_macro.log

equivalence: $(FLOW)/equivalence/pass

early: $(FLOW)/6_scan_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/6_scan_stitch.def

ci-flow: place check-floorplan check-floorplan-fault equivalence early

# PROTOCOL MODELS
# Outside CI: the two models take about ten minutes together.
model:
	sh model/murphi/run.sh $(BUILD)/model

# CONTINUOUS INTEGRATION
# The bench on the RTL, then the flow through placement with its checks, proof and early sign-off.
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

ci: bench ci-flow
