DESIGN := vblk_xlat
BUILD := build

# GRADES AND DERIVATIVES
# The 900 MHz grade is the default. GRADE=1ghz builds the 1 GHz grade of the same RTL, with its own
# constraints, and GRADE=compact the compact derivative, which keeps the 900 MHz constraints in a
# smaller outline. GRADE=prp256 builds the PRP pool derivative: the RTL with the PRP pool in one
# 256x256 SRAM, with the 900 MHz constraints, die and pins. Each has its own sign-off file and
# folders, which all carry its name.
GRADE ?=
GRADES := 1ghz compact prp256
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TIMING_SUFFIX := $(if $(filter 1ghz,$(GRADE)),_1ghz)
export FLOORPLAN := $(or $(filter compact prp256,$(GRADE)),full)
SIGNOFF_NAME := $(DESIGN)$(GRADE_SUFFIX)
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_LIMITS := signoff/$(SIGNOFF_NAME).limits.toml

# Queue count for synthesis. Other counts than the RTL's default build in folders of their own.
NUM_QUEUES ?= 22
QUEUE_SUFFIX := $(if $(filter-out 22,$(NUM_QUEUES)),_q$(NUM_QUEUES))
SYNTH := $(BUILD)/synth$(QUEUE_SUFFIX)$(GRADE_SUFFIX)
FLOW := $(BUILD)/flow$(QUEUE_SUFFIX)$(GRADE_SUFFIX)
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(BUILD)/flow/lib
SDC := constraints/func$(TIMING_SUFFIX).sdc
LAYOUT_SDC := constraints/layout$(TIMING_SUFFIX).sdc
NETLIST := $(SYNTH)/$(DESIGN).v
SRAM_MASTERS := $(if $(filter prp256,$(GRADE)),fakeram7_256x256,fakeram_256x64) fakeram_256x128 fakeram7_64x256
SRAM_LEFS = $(addprefix $(KIT_DIR)/lef/,$(addsuffix .lef,$(SRAM_MASTERS)))
export SRAM_MASTERS
SYNTH_THREADS := 4
PLACE_THREADS := 8
LAYOUT_NETLIST := $(NETLIST)

FINAL_STAGE := 9_final

export KIT_DIR LIB_DIR SDC LAYOUT_NETLIST FINAL_STAGE
export FLOW_DIR := $(FLOW)

.PHONY: all synth sram-accesses macro-paths timer-paths pool-order-check signoff-grade ci-grades bench-ratio worst-paths congestion-map wire-lengths status-run floorplan place cts global-route route finish gds layout handoff picture check-floorplan check-floorplan-fault equivalence early ci-flow ci bench model signoff mutant-proofs mutant-proofs-fault FORCE
all: place

include tools/tools.mk
include tools/mutant_proofs.mk
include scripts/checks.mk
include scripts/closing.mk

$(SYNTH) $(FLOW):
	mkdir -p $@

# INPUT SUMS
# Each step depends on a sum of the content of its inputs. The sum file is rewritten only when the
# content changes, so a step runs again only when one of its inputs really changed.
# $(call sum_rule,SUM_FILE,INPUTS)
define sum_rule
$(1): $(2) FORCE
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# LIBRARIES WITHOUT SLVT
$(LIB_DIR)/libraries.sum: flow/setup.tcl
	tclsh flow/setup.tcl $(KIT_DIR) $(LIB_DIR)
	cd $(LIB_DIR) && sha256sum */*.lib *.lib > libraries.sum

# SYNTHESIS
# The PRP pool derivative reads its own pool and SRAM wrapper from rtl/prp256/ in place of the
# four-bank pool; every other file is shared.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(GRADE),prp256)
RTL := $(filter-out rtl/prp_pool.sv rtl/sram_256x64.sv,$(RTL)) $(sort $(wildcard rtl/prp256/*.sv))
endif
$(SYNTH)/files.txt: FORCE | $(SYNTH)
	@printf '%s\n' $(abspath $(RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SYNTH)/parameters.txt: FORCE | $(SYNTH)
	@echo "NUM_QUEUES=$(NUM_QUEUES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call sum_rule,$(SYNTH)/synth.sum,$(SYNTH)/files.txt $(SYNTH)/parameters.txt $(RTL) tools/synth.tcl $(SDC) $(LIB_DIR)/libraries.sum))
$(eval $(call synthesis_rule,$(SYNTH)))

synth: $(NETLIST)

# RTL BEFORE EACH CHANGE
# The status map patches of releases 1.1 and 1.3 are taken back out of a copy of rtl/, and the LBA
# shift patch puts the narrow shift sum of releases 1.0 to 1.6 back in. The bench runs on each copy.
# $(call patched_rtl_rule,FOLDER,PATCHES,DIRECTION) copies rtl/ and applies the patches, the last
# first when they are taken out.
define patched_rtl_rule
$(eval $(call sum_rule,$(1).sum,$(RTL) $(2)))
$(1)/files.txt: $(1).sum
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/rtl
	for patch in $(shell printf '%s\n' $(2) | $(if $(3),cat,tac)); do \
	    patch $(if $(3),--forward,-R) -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$$$patch || exit 1; done
	printf '%s\n' $(abspath $(addprefix $(1)/,$(RTL))) > $$@
endef
BASE_RTL_DIR := $(BUILD)/rtl_1_2
OLD_RTL_DIR := $(BUILD)/rtl_1_0
SHIFT_RTL_DIR := $(BUILD)/rtl_1_6
$(eval $(call patched_rtl_rule,$(BASE_RTL_DIR),eco/status_map_1_3.patch))
$(eval $(call patched_rtl_rule,$(OLD_RTL_DIR),eco/status_map.patch eco/status_map_1_3.patch))
$(eval $(call patched_rtl_rule,$(SHIFT_RTL_DIR),tests/cases/shift_7_wrap.patch,forward))

# LAYOUT
# The layout stages read their own constraints, the functional ones with scan_en free.
# $(call stage_rule,NAME,SCRIPT,INPUTS)
$(FLOW)/floorplan.txt: FORCE | $(FLOW)
	@echo "FLOORPLAN=$(FLOORPLAN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define stage_rule
$(eval $(call sum_rule,$(FLOW)/$(1).sum,flow/common.tcl flow/outlines.tcl $(FLOW)/floorplan.txt $(2) $(3) $(LAYOUT_SDC)))
$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	SDC=$(LAYOUT_SDC) $$(call layout_stage,$(2),$(FLOW)/$(1).log)
endef
$(eval $(call stage_rule,1_floorplan,flow/floorplan.tcl,$(LAYOUT_NETLIST) $(SDC) $(LIB_DIR)/libraries.sum))
$(eval $(call stage_rule,2_scan_swap,flow/scan_swap.tcl,$(FLOW)/1_floorplan.odb $(SDC)))
$(eval $(call stage_rule,3_pins,flow/pins.tcl,$(FLOW)/2_scan_swap.odb $(SDC)))
$(eval $(call stage_rule,4_power,flow/power.tcl,$(FLOW)/3_pins.odb $(SDC)))
$(eval $(call stage_rule,5_global_place,flow/place.tcl,$(FLOW)/4_power.odb $(SDC)))
$(eval $(call stage_rule,5_spares,flow/spares.tcl,$(FLOW)/5_global_place.odb flow/spare_mix.txt flow/netlist_queries.tcl $(SDC)))
$(eval $(call stage_rule,6_scan_stitch,flow/scan_stitch.tcl,$(FLOW)/5_spares.odb flow/netlist_queries.tcl $(SDC)))

$(eval $(call stage_rule,7_cts,flow/cts.tcl,$(FLOW)/6_scan_stitch.odb $(SDC)))
$(eval $(call stage_rule,8_1_global_route,flow/global_route.tcl,$(FLOW)/7_cts.odb $(SDC)))
$(eval $(call stage_rule,8_2_detailed_route,flow/detailed_route.tcl,$(FLOW)/8_1_global_route.odb $(SDC)))
$(eval $(call stage_rule,8_3_route_repair,flow/route_repair.tcl,$(FLOW)/8_2_detailed_route.odb $(SDC)))
$(eval $(call stage_rule,9_final,flow/finish.tcl,$(FLOW)/8_3_route_repair.odb $(SDC)))

# The worst setup endpoints of a stage at SS, one path each, with their units. WORST_SDC and
# WORST_SPEF give the final layout sign-off's functional constraints and parasitics.
WORST_STAGE ?= 6_scan_stitch
WORST_COUNT ?= 30
WORST_SDC ?= $(LAYOUT_SDC)
WORST_SPEF ?=
worst-paths: $(FLOW)/$(WORST_STAGE).odb scripts/worst_paths.tcl
	WORST_STAGE=$(WORST_STAGE) WORST_COUNT=$(WORST_COUNT) WORST_OUT=$(FLOW)/worst_$(WORST_STAGE).txt \
	    WORST_SPEF=$(WORST_SPEF) SDC=$(WORST_SDC) \
	    $(call layout_stage,scripts/worst_paths.tcl,$(FLOW)/worst_$(WORST_STAGE).log)
	tail -n 12 $(FLOW)/worst_$(WORST_STAGE).txt

# One endpoint's worst path, its worst path through chosen pins, and one output port's, at SS on the
# sign-off run's extraction, as the router's timer reads them (its own reading and the tables') and as
# OpenROAD, the timer of sign-off, reads them. The defaults are the PRP pool derivative's worst
# endpoint and the pin where the two readings part (runs/prp256.rst).
TIMER_PATHS_TO ?= u_completion.u_completion_unit.index_address[63]$$_DFF_P_/D
TIMER_PATHS_THROUGH ?= _50001_/Y _50014_/Y
TIMER_PATHS_PORT ?= noc_kind[2]
TIMER_PATHS_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
TIMER_PATHS_ENV = TIMER_PATHS_STAGE=$(FINAL_STAGE) TIMER_PATHS_SPEF=$(TIMER_PATHS_SPEF) SDC=$(SDC) \
    TIMER_PATHS_TO='$(TIMER_PATHS_TO)' TIMER_PATHS_THROUGH='$(TIMER_PATHS_THROUGH)' TIMER_PATHS_PORT='$(TIMER_PATHS_PORT)'
timer-paths: $(FLOW)/$(FINAL_STAGE).odb scripts/timer_paths.tcl scripts/timed_stage.tcl
	$(TIMER_PATHS_ENV) TIMER_PATHS_READER=router $(call layout_stage,scripts/timer_paths.tcl,$(FLOW)/timer_paths_router.log)
	$(TIMER_PATHS_ENV) TIMER_PATHS_READER=openroad openroad -exit -no_init -no_splash scripts/timer_paths.tcl \
	    > $(FLOW)/timer_paths_openroad.log 2>&1 || (tail -20 $(FLOW)/timer_paths_openroad.log; exit 1)
	grep -h '^#####\|^===\|slack (' $(FLOW)/timer_paths_router.log $(FLOW)/timer_paths_openroad.log

# The worst setup paths at SS into and out of each SRAM of the final layout, on the sign-off run's
# extraction.
MACRO_PATHS_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
macro-paths: $(FLOW)/$(FINAL_STAGE).odb scripts/macro_paths.tcl
	MACRO_PATHS_STAGE=$(FINAL_STAGE) MACRO_PATHS_SPEF=$(MACRO_PATHS_SPEF) MACRO_PATHS_OUT=$(FLOW)/macro_paths.txt \
	    SDC=$(SDC) $(call layout_stage,scripts/macro_paths.tcl,$(FLOW)/macro_paths.log)
	cat $(FLOW)/macro_paths.txt

# A map of the global routes' use of each gcell, from the guides of a routed stage, with the use
# of each layer. The guides count wires only roughly, so the map shows where, not how much.
CONGESTION_STAGE ?= 8_1_global_route
# Named boxes (NAME=X1,Y1,X2,Y2 in um) whose use per layer is printed as well.
CONGESTION_WINDOWS ?=
congestion-map: $(FLOW)/$(CONGESTION_STAGE).odb scripts/write_guides.tcl scripts/congestion_map.py
	GUIDE_STAGE=$(CONGESTION_STAGE) GUIDE_FILE=$(FLOW)/$(CONGESTION_STAGE).guide \
	    $(call layout_stage,scripts/write_guides.tcl,$(FLOW)/$(CONGESTION_STAGE)_guides.log)
	python3 scripts/congestion_map.py --guides $(FLOW)/$(CONGESTION_STAGE).guide --def $(FLOW)/$(CONGESTION_STAGE).def \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --macro-lef $(SRAM_LEFS) \
	    --adjust-from flow/global_route.tcl --out $(FLOW)/$(CONGESTION_STAGE)_congestion.png \
	    $(addprefix --window ,$(CONGESTION_WINDOWS)) > $(FLOW)/$(CONGESTION_STAGE)_congestion.txt
	cat $(FLOW)/$(CONGESTION_STAGE)_congestion.txt

# Routed wire of the signal and clock nets per layer in the final layout.
wire-lengths: $(FLOW)/$(FINAL_STAGE).odb scripts/wire_lengths.py
	python3 scripts/wire_lengths.py $(DESIGN)$(GRADE_SUFFIX)=$(FLOW)/$(FINAL_STAGE).def | tee $(FLOW)/wire_lengths.txt

floorplan: $(FLOW)/4_power.odb
place: $(FLOW)/6_scan_stitch.odb
cts: $(FLOW)/7_cts.odb
global-route: $(FLOW)/8_1_global_route.odb
route: $(FLOW)/8_2_detailed_route.odb
finish: $(FLOW)/9_final.odb

# GDS
# KLayout streams the final DEF with the platform's layer map and puts the kit's cell layouts in
# place of their LEF views. The SRAMs have no layout in the kit and keep their abstracts.
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef $(addsuffix .lef,$(SRAM_MASTERS)))
CELL_GDS := $(addprefix $(KIT_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)

gds: $(FLOW)/$(DESIGN).gds
$(FLOW)/$(DESIGN).gds: $(FLOW)/$(FINAL_STAGE).odb flow/gds_merge.py
	$(PYTHON) flow/gds_merge.py --tech $(KIT_DIR)/KLayout/asap7.lyt --def $(FLOW)/$(FINAL_STAGE).def \
	    --lef $(CELL_LEFS) --cells $(CELL_GDS) --abstract '^fakeram' --top $(DESIGN) -o $(FLOW)/$(DESIGN).tmp.gds
	mv $(FLOW)/$(DESIGN).tmp.gds $@

layout: gds $(FLOW)/$(FINAL_STAGE).png $(FLOW)/$(FINAL_STAGE)_units.png

# HAND-OFF VIEWS
# Everything comes from the final database. Each timing view is written in a run of its own with its
# corner alone, from the constraints without the driving cell, which would count into every arc.
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)
VIEW_CORNERS := SS TT FF
view_suffix = $(shell echo $(1) | tr A-Z a-z)
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(call view_suffix,$(corner)).lib)
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(DESIGN),.odb .def .gds .v .spef .sdc .lef _pins.txt _vt_census.txt) \
    $(HANDOFF_LIBS)
export HANDOFF_DIR := $(HANDOFF)

handoff: $(HANDOFF_FILES)
	$(write_manifest)

$(HANDOFF)/$(DESIGN).gds: $(FLOW)/$(DESIGN).gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).odb: $(FLOW)/$(FINAL_STAGE).odb
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).def: $(FLOW)/$(FINAL_STAGE).odb
	mkdir -p $(HANDOFF)
	cp $(FLOW)/$(FINAL_STAGE).def $@

# One run writes the abstract, the pin order, the netlist, the parasitics and the constraints.
$(addprefix $(HANDOFF)/$(DESIGN),.v .sdc .lef _pins.txt): $(HANDOFF)/$(DESIGN).spef
	test -s $@ && touch $@
$(HANDOFF)/$(DESIGN).spef: $(FLOW)/$(FINAL_STAGE).odb flow/handoff.tcl $(SDC)
	mkdir -p $(HANDOFF)
	$(call layout_stage,flow/handoff.tcl,$(HANDOFF)/handoff.log)

# A grade's file sets its period and reads the 900 MHz file, which is written out in its place.
$(HANDOFF)/views.sdc: $(SDC) constraints/func.sdc
	mkdir -p $(HANDOFF)
	{ grep -v -e 'set_driving_cell' -e '^source \[file join' $(SDC); \
	    $(if $(TIMING_SUFFIX),grep -v 'set_driving_cell' constraints/func.sdc;) } > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).spef $(HANDOFF)/views.sdc flow/timing_view.tcl
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call layout_stage,flow/timing_view.tcl,$(HANDOFF)/view_$*.log)
	test -s $@

# The census fails on any SLVT cell, so no hand-off carries one.
$(HANDOFF)/$(DESIGN)_vt_census.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).gds scripts/vt_census.py
	$(CHECK_PYTHON) scripts/vt_census.py --netlist $(HANDOFF)/$(DESIGN).v --gds $(HANDOFF)/$(DESIGN).gds \
	    --top $(DESIGN) > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	mv $@.tmp $@

include scripts/handoff.mk
include scripts/integration.mk

# PICTURES
# The router draws no pictures, so OpenROAD draws the DEF of the stage.
picture: $(FLOW)/6_scan_stitch.png
$(FLOW)/%.png: $(FLOW)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl \
	    > $(FLOW)/picture_$*.log 2>&1 || (tail -20 $(FLOW)/picture_$*.log; exit 1)
	test -s $@

$(FLOW)/6_scan_stitch.png: $(FLOW)/6_scan_stitch.odb flow/picture.tcl
	PICTURE_STAGE=6_scan_stitch QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl \
	    > $(FLOW)/picture.log 2>&1 || (tail -20 $(FLOW)/picture.log; exit 1)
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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/6_scan_stitch.def

ci-flow: place check-floorplan check-floorplan-fault equivalence early

# PROTOCOL MODELS
# Outside CI: the two models take about ten minutes together.
model:
	sh model/murphi/run.sh $(BUILD)/model

# CONTINUOUS INTEGRATION
# The bench, its coverage and its mutants on the RTL, then the flow through placement with its checks, proof
# and early sign-off, and the proofs of the mutants that change no output. Each grade runs the bench
# at its own core period and places its own layout, and the compact derivative places its own.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# The short runs of the status map rows and of the LBA shift: each passes on rtl/ and fails on the
# RTL before its change.
BENCH_FILES := $(addprefix tb/,stream_hold_checker.sv axi_read_checker.sv noc_router_model.sv reset_port_checker.sv \
    vblk_xlat_tb.sv)
BENCH_MODELS := sim/macros/ICGx1_ASAP7_75t_R.sv $(addprefix sim/macros/,$(addsuffix .sv,$(SRAM_MASTERS)))
STATUS_RUN := $(BUILD)/status_run
# $(call status_case,CASE,FILE_LIST,LOG)
status_case = $(call simulate,$(2),vblk_xlat_tb,$(3),+test=$(1)) || true
status-run: $(BASE_RTL_DIR)/files.txt $(OLD_RTL_DIR)/files.txt $(SHIFT_RTL_DIR)/files.txt
	mkdir -p $(STATUS_RUN)
	printf '%s\n' $(abspath $(RTL) $(BENCH_MODELS) $(BENCH_FILES)) > $(STATUS_RUN)/rtl.f
	printf '%s\n' $$(cat $(BASE_RTL_DIR)/files.txt) $(abspath $(BENCH_MODELS) $(BENCH_FILES)) > $(STATUS_RUN)/rtl_1_2.f
	printf '%s\n' $$(cat $(OLD_RTL_DIR)/files.txt) $(abspath $(BENCH_MODELS) $(BENCH_FILES)) > $(STATUS_RUN)/rtl_1_0.f
	$(call status_case,status,$(STATUS_RUN)/rtl.f,$(STATUS_RUN)/status_rtl.log)
	$(call status_case,status_1_3,$(STATUS_RUN)/rtl.f,$(STATUS_RUN)/status_1_3_rtl.log)
	$(call status_case,status,$(STATUS_RUN)/rtl_1_0.f,$(STATUS_RUN)/status_rtl_1_0.log)
	$(call status_case,status_1_3,$(STATUS_RUN)/rtl_1_2.f,$(STATUS_RUN)/status_1_3_rtl_1_2.log)
	for log in status_rtl status_1_3_rtl; do \
	    grep -q '^BENCH PASS' $(STATUS_RUN)/$$log.log || { tail -5 $(STATUS_RUN)/$$log.log; exit 1; }; \
	    echo "$$log: BENCH PASS"; done
	for log in status_rtl_1_0 status_1_3_rtl_1_2; do \
	    ! grep -q '^BENCH PASS' $(STATUS_RUN)/$$log.log || { echo "$$log: passed"; exit 1; }; \
	    grep -q 'status byte 1, expected 2' $(STATUS_RUN)/$$log.log || { tail -5 $(STATUS_RUN)/$$log.log; exit 1; }; \
	    echo "$$log:" && grep -h '^BENCH FAIL' $(STATUS_RUN)/$$log.log; done
	printf '%s\n' $$(cat $(SHIFT_RTL_DIR)/files.txt) $(abspath $(BENCH_MODELS) $(BENCH_FILES)) > $(STATUS_RUN)/rtl_1_6.f
	$(call status_case,shift_7,$(STATUS_RUN)/rtl.f,$(STATUS_RUN)/shift_7_rtl.log)
	$(call status_case,shift_7,$(STATUS_RUN)/rtl_1_6.f,$(STATUS_RUN)/shift_7_rtl_1_6.log)
	grep -q '^BENCH PASS' $(STATUS_RUN)/shift_7_rtl.log || { tail -5 $(STATUS_RUN)/shift_7_rtl.log; exit 1; }
	@echo "shift_7_rtl: BENCH PASS"
	! grep -q '^BENCH PASS' $(STATUS_RUN)/shift_7_rtl_1_6.log || { echo "shift_7_rtl_1_6: passed"; exit 1; }
	grep -q '^BENCH FAIL: .*submission entry matches no request in order: .*ffff' $(STATUS_RUN)/shift_7_rtl_1_6.log \
	    || { tail -5 $(STATUS_RUN)/shift_7_rtl_1_6.log; exit 1; }
	@echo "shift_7_rtl_1_6:" && grep -h '^BENCH FAIL' $(STATUS_RUN)/shift_7_rtl_1_6.log | cut -c1-160

# A LISTED MISS OF THE 1 GHZ BENCH
# At exactly 1.000 and 2.000 ns the two clocks keep one phase, so the sweep of short pcie resets in
# pcie_reset never finds its other nine phases and the watchdog ends the run. The grade's sign-off
# runs pcie_reset at 0.998 ns. This run at 1.000 ns stays as a listed miss: it must end at the
# watchdog after the sweep has started, and the target fails if it passes or fails in another way.
BENCH_RATIO_PERIOD ?= 1.0
bench-ratio: | $(STATUS_RUN)
	printf '%s\n' $(abspath $(RTL) $(BENCH_MODELS) $(BENCH_FILES)) > $(STATUS_RUN)/rtl.f
	$(call simulate,$(STATUS_RUN)/rtl.f,vblk_xlat_tb,$(STATUS_RUN)/pcie_reset_1000.log,+test=pcie_reset +period_ns=$(BENCH_RATIO_PERIOD)) || true
	! grep -q '^BENCH PASS' $(STATUS_RUN)/pcie_reset_1000.log || \
	    { echo "pcie_reset at $(BENCH_RATIO_PERIOD) ns passes: the listed miss is gone"; exit 1; }
	grep -q '^sync 30 reached' $(STATUS_RUN)/pcie_reset_1000.log
	test "$$(grep -c '^BENCH FAIL' $(STATUS_RUN)/pcie_reset_1000.log)" -eq 2
	grep '^BENCH FAIL: .* watchdog: no transfer for 20000 core cycles .*sync 30/21' $(STATUS_RUN)/pcie_reset_1000.log
	@echo "pcie_reset at 1.000 ns: listed miss, the phase sweep ends at the watchdog"

$(STATUS_RUN):
	mkdir -p $@

# POOL WRITE ORDER
# The single-macro pool asserts that a list's rows are written once each, in order. A directed run
# of the pool alone must pass with the builder's order and fail on a row written again.
POOL_ORDER_RUN := $(BUILD)/pool_order
pool-order-check:
	mkdir -p $(POOL_ORDER_RUN)
	printf '%s\n' $(abspath rtl/clock_gate.sv rtl/prp256/prp_pool.sv rtl/prp256/sram_256x256.sv \
	    sim/macros/ICGx1_ASAP7_75t_R.sv sim/macros/fakeram7_256x256.sv scripts/pool_order_tb.sv) > $(POOL_ORDER_RUN)/pool.f
	$(call simulate,$(POOL_ORDER_RUN)/pool.f,pool_order_tb,$(POOL_ORDER_RUN)/order.log,)
	grep -q '^POOL ORDER RUN DONE' $(POOL_ORDER_RUN)/order.log
	if $(call simulate,$(POOL_ORDER_RUN)/pool.f,pool_order_tb,$(POOL_ORDER_RUN)/fault.log,+fault); then \
	    echo "the write-order assertion passed a row written again"; exit 1; fi
	grep -i 'assert' $(POOL_ORDER_RUN)/fault.log | head -3
	@echo "pool write order: the builder's order passes, a row written again is refused"

# SRAM ACCESSES
# The workload run with a counter bound into every SRAM model, which prints each macro's reads and
# writes at the end. The count is the architectural figure of the PRP pool derivative.
ACCESS_RUN := $(BUILD)/sram_accesses$(GRADE_SUFFIX)
ACCESS_MODELS := $(addprefix sim/macros/,fakeram_256x64.sv fakeram7_256x256.sv fakeram_256x128.sv fakeram7_64x256.sv)
sram-accesses:
	mkdir -p $(ACCESS_RUN)
	printf '%s\n' $(abspath $(RTL) sim/macros/ICGx1_ASAP7_75t_R.sv $(ACCESS_MODELS) scripts/sram_access_count.sv \
	    $(BENCH_FILES)) > $(ACCESS_RUN)/rtl.f
	$(call simulate,$(ACCESS_RUN)/rtl.f,vblk_xlat_tb,$(ACCESS_RUN)/workload.log,+test=workload)
	grep -q '^BENCH PASS' $(ACCESS_RUN)/workload.log
	grep '^sram_access ' $(ACCESS_RUN)/workload.log | sort > $(ACCESS_RUN)/accesses.txt
	test "$$(wc -l < $(ACCESS_RUN)/accesses.txt)" -eq $(if $(filter prp256,$(GRADE)),4,7)
	cat $(ACCESS_RUN)/accesses.txt

ci: bench status-run ci-flow mutant-proofs $(if $(GRADE),,ci-grades)

# The compact derivative runs the 900 MHz bench, so only its own flow runs here. The PRP pool
# derivative has RTL of its own, so its bench runs too.
ci-grades: bench-ratio
	$(MAKE) --no-print-directory GRADE=1ghz bench ci-flow
	$(MAKE) --no-print-directory GRADE=compact ci-flow
	$(MAKE) --no-print-directory GRADE=prp256 bench pool-order-check ci-flow

# SIGN-OFF
# Outside CI: the layout to GDS, the hand-off views, the whole sign-off run and the own checks.
# SIGNOFF_FLAGS passes --release or --record to the run.
# Without GRADE, both grades and both derivatives run, one after the other, and the target fails if
# any of them failed.
SIGNOFF_FLAGS ?=
signoff-grade: layout handoff $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(write_manifest)
	$(MAKE) own-checks
	$(MAKE) handoff-check

ifeq ($(GRADE),)
signoff:
	@failed=""; $(MAKE) --no-print-directory signoff-grade || failed=" 900mhz"; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || failed="$$failed $$grade"; done; \
	if [ -n "$$failed" ]; then echo "sign-off failed for:$$failed"; exit 1; fi; echo "sign-off: every configuration done"
else
signoff: signoff-grade
endif
