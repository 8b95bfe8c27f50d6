# Grebe build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Design variant: the four-level block of the 1.2 GHz grade (grebe) or the
# six-level derivative (grebe_stack6). Each has its own design description,
# layout settings, build folder and sign-off configuration.
VARIANTS := grebe grebe_stack6
VARIANT ?= grebe
ifeq ($(VARIANT),grebe)
DESIGN := design.json
FLOW_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/grebe_1200.toml
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
else ifeq ($(VARIANT),grebe_stack6)
DESIGN := designs/grebe_stack6.json
FLOW_CONFIG := flow/grebe_stack6.mk
SIGNOFF_CONFIG := signoff/grebe_stack6.toml
# CI draws mutants on the four-level block alone, whose RTL the derivative
# shares. The derivative's own draw runs in the whole sign-off, so that CI
# keeps within its time.
FUNCTION_CHECKS := lock,design,bench,coverage
else
$(error VARIANT is $(VARIANT), not one of $(VARIANTS))
endif
include $(FLOW_CONFIG)

TOP := grebe
BUILD := build/$(VARIANT)
SRAM_COUNT := $(shell expr 2 \* $(STACK_LEVELS))
SIGNOFF_OUT := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# Core clock period, sources and macro definitions from the design description
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))')
BENCH_WORKLOAD := $(shell python3 -c 'import json; \
	print([run for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"] if "workload" in run][0])')

.PHONY: synth floorplan place timing picture equiv flow-check early-signoff floorplan-check ci-flow trial

# Layout flow of one design in its own work folder
# $(1) build folder, $(2) design, $(3) flow settings
flow_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(3) \
	WORK_HOME=$(CURDIR)/$(1)/orfs $(FLOW_TOOLS)
flow_results = $(CURDIR)/$(1)/orfs/results/asap7/$(2)/base

# Stage rules of one design: synthesis, floorplan and placement, each kept
# in its own folder as a database, a DEF and a netlist
# $(1) build folder, $(2) design, $(3) flow settings, $(4) sources, $(5) constraints, $(6) parameters
define stages
$(1)/synth/$(2).v: $(4) $(5) tools/synth.tcl tools/tools.mk $(3) flow/config.mk
	mkdir -p $(1)/synth
	SYNTH_TOP=$(2) SYNTH_FILES="$(4)" SYNTH_SDC=$(5) SYNTH_PARAMETERS="$(6)" SYNTH_CORE_PERIOD_PS=$(SYNTH_CORE_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_REPORTS=$(1)/synth/reports SYNTH_STAGES=$(1)/synth/stages SYNTH_NETLIST=$$@ \
	$(SYNTHESIZE) 2>&1 | tee $(1)/synth/synth.log

$(1)/floorplan/$(2).odb: $(1)/synth/$(2).v $(5) $(3) flow/config.mk flow/outline.tcl flow/scan_swap.tcl \
		flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/layer_rc.tcl $(SRAM_VIEW)
	mkdir -p $(call flow_results,$(1),$(2)) $(1)/floorplan
	cp $(1)/synth/$(2).v $(call flow_results,$(1),$(2))/1_2_yosys.v
	cp $(5) $(call flow_results,$(1),$(2))/1_2_yosys.sdc
	$(call flow_run,$(1),$(2),$(3)) do-1_synth do-floorplan
	cp $(call flow_results,$(1),$(2))/2_floorplan.odb $$@
	cp $(call flow_results,$(1),$(2))/2_floorplan.sdc $(1)/floorplan/$(2).sdc
	STAGE_ODB=$$@ STAGE_DEF=$(1)/floorplan/$(2).def STAGE_NETLIST=$(1)/floorplan/$(2).v \
		$(LAYOUT) flow/export.tcl

$(1)/place/$(2).odb: $(1)/floorplan/$(2).odb flow/pins.tcl flow/scan_stitch.tcl flow/scan_chain.tcl flow/repair.tcl \
		flow/padding.tcl flow/spares.tcl flow/port_registers.tcl flow/channel_flops.tcl
	mkdir -p $(1)/place
	cp $(1)/floorplan/$(2).odb $(call flow_results,$(1),$(2))/2_floorplan.odb
	cp $(1)/floorplan/$(2).sdc $(call flow_results,$(1),$(2))/2_floorplan.sdc
	$(call flow_run,$(1),$(2),$(3)) do-place
	cp $(call flow_results,$(1),$(2))/3_place.odb $$@
	cp $(call flow_results,$(1),$(2))/3_place.sdc $(1)/place/$(2).sdc
	cp $(CURDIR)/$(1)/orfs/reports/asap7/$(2)/base/placed_cells.txt $(1)/place/
	STAGE_ODB=$$@ STAGE_DEF=$(1)/place/$(2).def STAGE_NETLIST=$(1)/place/$(2).v \
		$(LAYOUT) flow/export.tcl
endef

$(eval $(call stages,$(BUILD),$(TOP),$(FLOW_CONFIG),$(RTL),constraints/grebe_func.sdc,$(SYNTH_PARAMETERS)))

# SRAM layout view with its supply rails open to vias from above
$(SRAM_VIEW): $(SRAM_LEF) flow/sram_view.tcl
	mkdir -p $(@D)
	tclsh flow/sram_view.tcl $< $@

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# Placed timing at the slow corner in functional mode, by unit and stage
timing: $(BUILD)/place/timing.txt
$(BUILD)/place/timing.txt: $(BUILD)/place/$(TOP).odb flow/timing_report.tcl constraints/grebe_func.sdc
	env -u SCAN_EN_FREE REPORT_ODB=$< REPORT_SDC=constraints/grebe_func.sdc REPORT_FILE=$@ REPORT_COUNT=300 \
		REPORT_LIBS="$(SYNTH_LIB_FILES)" $(LAYOUT) flow/timing_report.tcl

# Picture of the placed layout
picture: runs/$(VARIANT)_place.png
runs/$(VARIANT)_place.png: $(BUILD)/place/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE=$@ LEF_FILES="$(LAYOUT_LEF_FILES)" \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Placed netlist against the RTL, with the scan outputs taken off and scan_en at 0
equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/passed: $(BUILD)/place/$(TOP).odb $(RTL)
	$(call prove_equal,$(realpath $(BUILD))/equiv,$(BUILD)/place/$(TOP)_noscan.v,$(BUILD)/synth/stages)
	touch $@

# Floorplan and scan targets on the placed design
floorplan-check: $(BUILD)/place/$(TOP).odb
	FLOORPLAN_DEF=$(BUILD)/floorplan/$(TOP).def PLACED_DEF=$(BUILD)/place/$(TOP).def \
		LEF_FILES="$(LAYOUT_LEF_FILES)" openroad -no_init -exit scripts/check_floorplan.tcl

# Sign-off's early checks of the constraints and taps on the placed DEF
early-signoff: $(BUILD)/place/$(TOP).odb
	env -u SCAN_EN_FREE signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def

# Synthesis through placement, stopping at an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
flow-check: $(BUILD)/place/$(TOP).odb
	CHECK_ODB=$< CHECK_SDC=constraints/grebe_func.sdc CHECK_LIBS="$(SYNTH_LIB_FILES)" \
		$(LAYOUT) flow/check_flow.tcl

# The flow's share of continuous integration
ci-flow: flow-check equiv early-signoff floorplan-check

# Back end: clock tree, global route, detailed route with fill, and the
# finished layout with its GDS, each stage kept in its own folder
BACK_END = $(call flow_run,$(BUILD),$(TOP),$(FLOW_CONFIG))
RESULTS = $(call flow_results,$(BUILD),$(TOP))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/clock_detach.tcl flow/clock_tree.tcl \
		flow/clock_arrival.tcl flow/layer_rc.tcl flow/scan_order.tcl flow/scan_chain.tcl flow/repair_options.tcl \
		flow/padding.tcl flow/channel_flops.tcl flow/clock_groups.tcl flow/port_paths.tcl $(FLOW_CONFIG) flow/config.mk tools/tools.mk
	mkdir -p $(@D)
	cp $(BUILD)/place/$(TOP).odb $(RESULTS)/3_place.odb
	cp $(BUILD)/place/$(TOP).sdc $(RESULTS)/3_place.sdc
	$(BACK_END) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(@D)/$(TOP).sdc

$(BUILD)/grt/$(TOP).odb: $(BUILD)/cts/$(TOP).odb flow/global_route.tcl flow/global_route_port.tcl flow/port_paths.tcl \
		flow/channel_flops.tcl flow/clock_arrival.tcl flow/padding.tcl flow/repair_options.tcl
	mkdir -p $(@D)
	cp $(BUILD)/cts/$(TOP).odb $(RESULTS)/4_cts.odb
	cp $(BUILD)/cts/$(TOP).sdc $(RESULTS)/4_cts.sdc
	$(BACK_END) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(@D)/$(TOP).sdc
	cp $(RESULTS)/route.guide $(@D)/

$(BUILD)/route/$(TOP).odb: $(BUILD)/grt/$(TOP).odb
	mkdir -p $(@D)
	cp $(BUILD)/grt/$(TOP).odb $(RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt/$(TOP).sdc $(RESULTS)/5_1_grt.sdc
	cp $(BUILD)/grt/route.guide $(RESULTS)/route.guide
	$(BACK_END) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(@D)/$(TOP).sdc

# Hold repair on the routed and extracted block, first in functional mode
# with the scan paths timed too, then in shift mode, which alone times the
# two clocks together. The margin covers the most by which the flow's
# extraction overstated sign-off's hold slack (plan, Hold margins).
ECO_HOLD_MARGIN_PS := 6

# A setup pass comes first, on the slow corner alone, and repairs setup up to
# this margin and gives the slack beyond it to leakage
ECO_SETUP_MARGIN_PS := 10
eco_env = SLOW_LIBS="$(SYNTH_LIB_FILES)" FAST_LIBS="$(LIB_FILES_FF)" LAYER_RC=flow/layer_rc.tcl \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS="$(FILL_CELL_MASTERS)" \
	ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)
eco_hold = $(eco_env) $(LAYOUT) flow/eco_hold.tcl
$(BUILD)/eco/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/eco_setup.tcl flow/eco_hold.tcl flow/port_paths.tcl flow/padding.tcl flow/vt_swap.tcl \
		flow/threshold.tcl flow/clock_arrival.tcl constraints/grebe_func.sdc constraints/grebe_shift.sdc
	mkdir -p $(@D)
	env -u SCAN_EN_FREE ECO_SDC=constraints/grebe_func.sdc ECO_SETUP_FINAL=0 ECO_INPUT=$< ECO_OUTPUT=$(@D)/setup.odb \
		$(eco_env) $(LAYOUT) flow/eco_setup.tcl 2>&1 | tee $(@D)/eco_setup.log
	ECO_SDC=constraints/grebe_func.sdc ECO_VT_SWAP=0 ECO_RING_MATCH=0 ECO_INPUT=$(@D)/setup.odb ECO_OUTPUT=$(@D)/func.odb \
		$(eco_hold) 2>&1 | tee $(@D)/eco_func.log
	env -u SCAN_EN_FREE ECO_SDC=constraints/grebe_shift.sdc ECO_VT_SWAP=0 ECO_RING_MATCH=1 ECO_INPUT=$(@D)/func.odb \
		ECO_OUTPUT=$(@D)/shift.odb $(eco_hold) 2>&1 | tee $(@D)/eco.log
	env -u SCAN_EN_FREE ECO_SDC=constraints/grebe_func.sdc ECO_SETUP_FINAL=1 ECO_INPUT=$(@D)/shift.odb ECO_OUTPUT=$@ \
		$(eco_env) $(LAYOUT) flow/eco_setup.tcl 2>&1 | tee $(@D)/eco_final.log
	cp $(BUILD)/route/$(TOP).sdc $(@D)/$(TOP).sdc

# The DEF is written before extraction, as sign-off wants it. The GDS
# dates are set to 1970-01-01, so that a rebuild gives the same bytes.
FINAL := $(BUILD)/final
$(FINAL)/$(TOP).gds: $(BUILD)/eco/$(TOP).odb scripts/gds_dates.py
	mkdir -p $(@D)
	cp $(BUILD)/eco/$(TOP).odb $(RESULTS)/5_route.odb
	cp $(BUILD)/eco/$(TOP).sdc $(RESULTS)/5_route.sdc
	$(BACK_END) do-finish do-gds
	for suffix in odb def v sdc spef; do cp $(RESULTS)/6_final.$$suffix $(@D)/$(TOP).$$suffix; done
	python3 scripts/gds_dates.py $(RESULTS)/6_final.gds $@

cts: $(BUILD)/cts/$(TOP).odb
grt: $(BUILD)/grt/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(FINAL)/$(TOP).gds
.PHONY: cts grt route eco final

# Cell area in the port register bands and in the rest of the core, on the
# routed block
band-density: $(FINAL)/$(TOP).gds scripts/band_density.tcl
	BAND_ODB=$(FINAL)/$(TOP).odb BAND_UM=$(PORT_BAND_UM) $(LAYOUT) scripts/band_density.tcl
.PHONY: band-density

# Clock tree figures: insertion delay, skew and the SRAM clock lead at SS
# and FF, on placement estimates after the tree and extracted after routing
LIB_FILES_FF = $(subst _SS_,_FF_,$(SYNTH_LIB_FILES))
LIB_FILES_TT = $(subst _SS_,_TT_,$(SYNTH_LIB_FILES))
clock_report = env -u SCAN_EN_FREE SLOW_LIBS="$(SYNTH_LIB_FILES)" FAST_LIBS="$(LIB_FILES_FF)" \
	LAYER_RC=flow/layer_rc.tcl REPORT_SDC=constraints/grebe_func.sdc
clock-report: $(BUILD)/cts/clock.txt $(FINAL)/clock.txt
$(BUILD)/cts/clock.txt: $(BUILD)/cts/$(TOP).odb flow/clock_report.tcl flow/clock_arrival.tcl flow/clock_groups.tcl
	$(clock_report) REPORT_ODB=$< REPORT_FILE=$@ $(LAYOUT) flow/clock_report.tcl
$(FINAL)/clock.txt: $(FINAL)/$(TOP).gds flow/clock_report.tcl flow/clock_arrival.tcl flow/clock_groups.tcl
	$(clock_report) REPORT_ODB=$(FINAL)/$(TOP).odb REPORT_SPEF=$(FINAL)/$(TOP).spef REPORT_FILE=$@ \
		$(LAYOUT) flow/clock_report.tcl

# Buffers and levels behind each class of clock gate on the routed block
clock-subtrees: $(FINAL)/subtrees.tsv scripts/gate_classes.py
	python3 scripts/gate_classes.py $< | tee $(FINAL)/gate_classes.txt
$(FINAL)/subtrees.tsv: $(FINAL)/$(TOP).gds scripts/clock_subtrees.tcl flow/clock_arrival.tcl
	env -u SCAN_EN_FREE TREE_LIBS="$(SYNTH_LIB_FILES)" TREE_ODB=$(FINAL)/$(TOP).odb TREE_SPEF=$(FINAL)/$(TOP).spef \
		TREE_SDC=constraints/grebe_func.sdc LAYER_RC=flow/layer_rc.tcl TREE_TABLE=$@ $(LAYOUT) scripts/clock_subtrees.tcl
.PHONY: clock-subtrees

# Static drop of each rail from the feed points of the integration notes,
# at the typical corner with 4 mW for each SRAM
ir-drop: $(FINAL)/ir_drop.txt
$(FINAL)/ir_drop.txt: $(FINAL)/$(TOP).gds flow/ir_drop.tcl
	env -u SCAN_EN_FREE TYPICAL_LIBS="$(LIB_FILES_TT)" IR_ODB=$(FINAL)/$(TOP).odb IR_SPEF=$(FINAL)/$(TOP).spef \
		IR_SDC=constraints/grebe_func.sdc LAYER_RC=flow/layer_rc.tcl SRAM_POWER_MW=4 IR_SUPPLY=0.7 \
		FEED_FIRST_UM=$(FEED_FIRST_UM) FEED_PITCH_UM=$(FEED_PITCH_UM) IR_REPORT=$@ $(LAYOUT) flow/ir_drop.tcl
.PHONY: clock-report ir-drop

# Static drop of another supply grid, rebuilt on the layout of a whole
# sign-off run and fed at sign-off's feed points, with each cell's power from
# that run and each SRAM at a fixed figure. The solver is the open OpenROAD
# release's, which puts a macro's current at its centre, as sign-off does.
# GRID_SOLVER='$(LAYOUT)' with the flow's database as GRID_LAYOUT solves with
# the layout tool, which spreads a macro's current over its rails.
GRID_PDN ?= flow/pdn.tcl
GRID_MACRO_MW ?= 4
GRID_RUN ?= $(SIGNOFF_OUT)
GRID_LAYOUT ?= $(GRID_RUN)/layout/final.odb
GRID_SOLVER ?= openroad -threads $(THREADS) -no_init -exit
GRID_REPORT ?= build/grid_study/$(VARIANT)_$(basename $(notdir $(GRID_PDN)))_$(GRID_MACRO_MW)mw.txt
feed_points = python3 -c 'import sys, tomllib; \
	print(" ".join("{%s %s}" % tuple(p[1:]) for p in tomllib.load(open("$(basename $(SIGNOFF_CONFIG)).power.toml", "rb"))["power"]["sources"][sys.argv[1]]))'
grid-study:
	mkdir -p $(dir $(GRID_REPORT))
	GRID_LAYOUT=$(GRID_LAYOUT) GRID_POWER=$(GRID_RUN)/power/instances.tsv GRID_PDN=$(GRID_PDN) \
		GRID_MACRO_MW=$(GRID_MACRO_MW) GRID_SUPPLY=0.7 GRID_REPORT=$(GRID_REPORT) \
		GRID_SHEET_OHMS="$$(python3 scripts/sheet_ohms.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)" \
		GRID_FEED_VDD="$$($(feed_points) VDD)" GRID_FEED_VSS="$$($(feed_points) VSS)" \
		$(GRID_SOLVER) flow/grid_study.tcl
.PHONY: grid-study

# Picture of the routed layout, with the wires on M4 to M7 and no grid
runs/$(VARIANT)_route.png: $(FINAL)/$(TOP).gds flow/picture.tcl
	PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$@ LEF_FILES="$(LAYOUT_LEF_FILES)" PICTURE_HIDE="M1 M2 M3 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
		PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
route-picture: runs/$(VARIANT)_route.png

# Picture of the supply grid over lane 0's SRAM row, M4 to M8
GRID_PICTURE_AREA ?= 60 70 117 109
runs/$(VARIANT)_grid.png: $(FINAL)/$(TOP).gds flow/picture.tcl
	PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$@ LEF_FILES="$(LAYOUT_LEF_FILES)" PICTURE_HIDE="M1 M2 M3 M9 V1 V2 V3" \
		PICTURE_SUPPLY_ONLY=1 PICTURE_AREA="$(GRID_PICTURE_AREA)" PICTURE_WIDTH=720 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
grid-picture: runs/$(VARIANT)_grid.png

# Picture of the whole block for the README: cells coloured by unit, the SRAMs
# with their supply mesh and the channels, without the signal wires and M9
runs/$(VARIANT)_layout.png: $(FINAL)/$(TOP).gds flow/picture.tcl flow/picture_units.tcl
	PICTURE_DEF=$(FINAL)/$(TOP).def PICTURE=$@ LEF_FILES="$(LAYOUT_LEF_FILES)" PICTURE_UNITS=1 \
		PICTURE_HIDE="M1 M2 M3 M4 M9 V1 V2 V3 V4 V5 V6 V7 V8" PICTURE_SUPPLY_ONLY=1 PICTURE_WIDTH=720 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl
layout-picture: runs/$(VARIANT)_layout.png
.PHONY: route-picture grid-picture layout-picture

# Hand-off views of the finished layout. Each timing view is written in a
# session with only its corner loaded, from constraints without the input
# drivers, which the top level brings itself.
HANDOFF := $(FINAL)
VIEWS := $(BUILD)/views

# Each build ships under its own name, the derivative as grebe_stack6, so that
# a library or GDS that takes both builds holds two cells. The views are
# copies of the layout with the top renamed and every other cell as it is.
VIEW_NAME := $(VARIANT)
VIEW_PREFIX := $(VIEWS)/$(VIEW_NAME)
views: $(VIEW_PREFIX).gds $(VIEW_PREFIX).lef $(VIEW_PREFIX)_ss.lib $(VIEW_PREFIX)_ff.lib $(VIEW_PREFIX).v \
	$(VIEW_PREFIX).spef $(VIEW_PREFIX)_func.sdc $(VIEW_PREFIX)_shift.sdc $(VIEW_PREFIX)_power.rst
.PHONY: views

# Hand-off views loaded as the top level would, one run for each part and
# corner, with the slacks held to those of a whole sign-off run. The name
# check comes first, and also holds the GDS view to the layout's GDS.
PYTHON_EXE ?= python3
VIEWS_REPORT ?= $(SIGNOFF_OUT)/report.json
check_views = env -u SCAN_EN_FREE CHECK_VIEWS=$(VIEWS) CHECK_NAME=$(VIEW_NAME) CHECK_LEFS="$(LAYOUT_LEF_FILES)" \
	CHECK_REPORT=$(VIEWS_REPORT) CHECK_THREADS=$(THREADS) $(LAYOUT) scripts/check_views.tcl
views-check: views
	$(PYTHON_EXE) scripts/check_view_names.py --views $(VIEWS) --name $(VIEW_NAME) --layout $(HANDOFF)/$(TOP).gds
	CHECK_PART=layout $(check_views)
	CHECK_PART=liberty CHECK_CORNER=ss CHECK_LIBS="$(SYNTH_LIB_FILES)" $(check_views)
	CHECK_PART=liberty CHECK_CORNER=ff CHECK_LIBS="$(LIB_FILES_FF)" $(check_views)
	CHECK_PART=timing CHECK_CORNER=ss CHECK_LIBS="$(SYNTH_LIB_FILES)" $(check_views)
	CHECK_PART=timing CHECK_CORNER=ff CHECK_LIBS="$(LIB_FILES_FF)" $(check_views)
.PHONY: views-check

$(VIEW_PREFIX).lef: $(HANDOFF)/$(TOP).gds flow/layout_view.tcl
	mkdir -p $(@D)
	VIEW_ODB=$(HANDOFF)/$(TOP).odb VIEW_NAME=$(VIEW_NAME) VIEW_LEF=$@ $(LAYOUT) flow/layout_view.tcl

$(VIEWS)/timing_view.sdc: constraints/grebe_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Parasitics of the routed block, extracted from its DEF with the kit's rules
# and cut resistances in the open OpenROAD release, whose extraction is the
# one that sign-off's timing uses. It keeps the layout's top name, because
# the timing and SDC views are written from the layout's database and the
# timing tool warns on parasitics of another design. The hand-off SPEF is a
# renamed copy.
EXTRACTED := $(BUILD)/extract/$(TOP).spef
$(EXTRACTED): $(HANDOFF)/$(TOP).gds flow/extract_view.tcl scripts/sheet_ohms.py
	mkdir -p $(@D)
	VIEW_LEFS="$(LAYOUT_LEF_FILES)" VIEW_DEF=$(HANDOFF)/$(TOP).def VIEW_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		VIEW_CUT_OHMS="$$(python3 scripts/sheet_ohms.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)" \
		VIEW_SPEF=$@ openroad -threads $(THREADS) -no_init -exit flow/extract_view.tcl

timing_view = env -u SCAN_EN_FREE VIEW_ODB=$(HANDOFF)/$(TOP).odb VIEW_SPEF=$(EXTRACTED) VIEW_NAME=$(VIEW_NAME) \
	VIEW_SDC=$(VIEWS)/timing_view.sdc VIEW_LIB=$@ $(LAYOUT) flow/timing_view.tcl
$(VIEW_PREFIX)_ss.lib: $(HANDOFF)/$(TOP).gds $(EXTRACTED) $(VIEWS)/timing_view.sdc flow/timing_view.tcl
	VIEW_LIBS="$(SYNTH_LIB_FILES)" VIEW_CORNER=ss $(timing_view)
$(VIEW_PREFIX)_ff.lib: $(HANDOFF)/$(TOP).gds $(EXTRACTED) $(VIEWS)/timing_view.sdc flow/timing_view.tcl
	VIEW_LIBS="$(LIB_FILES_FF)" VIEW_CORNER=ff $(timing_view)

# Rename the top of the GDS, the netlist and the parasitics
$(VIEW_PREFIX).gds: $(HANDOFF)/$(TOP).gds scripts/view_rename.py
	mkdir -p $(@D)
	python3 scripts/view_rename.py gds $< $@ --old $(TOP) --new $(VIEW_NAME)
$(VIEW_PREFIX).v: $(HANDOFF)/$(TOP).gds scripts/view_rename.py
	mkdir -p $(@D)
	python3 scripts/view_rename.py verilog $(HANDOFF)/$(TOP).v $@ --old $(TOP) --new $(VIEW_NAME)
$(VIEW_PREFIX).spef: $(EXTRACTED) scripts/view_rename.py
	mkdir -p $(@D)
	python3 scripts/view_rename.py spef $< $@ --old $(TOP) --new $(VIEW_NAME)

# Each mode's constraints as the timing tool holds them on the routed block,
# every value a number and every port budget against a register of the tree
$(VIEW_PREFIX)_%.sdc: constraints/grebe_%.sdc $(EXTRACTED) flow/sdc_view.tcl
	mkdir -p $(@D)
	env -u SCAN_EN_FREE VIEW_LIBS="$(SYNTH_LIB_FILES)" VIEW_ODB=$(HANDOFF)/$(TOP).odb VIEW_SPEF=$(EXTRACTED) \
		VIEW_SDC_SOURCE=$< VIEW_MODE=$* VIEW_NAME=$(VIEW_NAME) VIEW_SDC=$@ $(LAYOUT) flow/sdc_view.tcl


# Whole sign-off from a clean checkout: every stage to GDS, the sign-off
# command in both modes, then the project's own checks where they are
# defined. The flow's free scan_en stays out of the sign-off's reading.
# SIGNOFF_ARGS=--record also writes the run's figures to runs/signoff.csv.
# make signoff takes every variant in turn, signoff-variant the one named.
SIGNOFF_ARGS ?=
signoff:
	verdict=0; \
	for variant in $(VARIANTS); do \
		echo "signoff: $$variant"; \
		$(MAKE) --no-print-directory VARIANT=$$variant signoff-variant || verdict=1; \
	done; \
	exit $$verdict
signoff-variant: $(FINAL)/$(TOP).gds
	env -u SCAN_EN_FREE signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); verdict=$$?; \
	$(MAKE) -k own-checks OWN_STAGE=final || verdict=1; \
	exit $$verdict
.PHONY: signoff signoff-variant

# Placed trial of the product stage
TRIAL := $(BUILD)/trial
TRIAL_RTL := rtl/grebe_mul255.sv tests/trial/grebe_mul255_trial.sv
$(eval $(call stages,$(TRIAL),grebe_mul255_trial,tests/trial/config.mk,$(TRIAL_RTL),tests/trial/grebe_mul255_trial.sdc,))
trial: $(TRIAL)/place/grebe_mul255_trial.odb

# Model self-test and the committed cases against the model
model-check:
	python3 model/test_model.py
	python3 tests/gen_cases.py --check

# Unit tests of the arithmetic, the lane pair and the shared unit
unit-check:
	VERILATE="$(VERILATE)" FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/unit/run_unit.sh all

# Clock sweep of the ring node, a measurement that CI leaves out.
# RING_SWEEP_ARGS can narrow it, such as +sweep_low=140 +sweep_high=160.
ring-sweep:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" tests/unit/run_unit.sh ring-sweep $(RING_SWEEP_ARGS)

# Sign-off's lock, design, bench, coverage and mutant checks
function-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)_function

# Continuous integration: the model and unit tests once, then each variant.
# Each step runs in a make of its own and prints its time, so that a slow
# run can be traced from its log.
CI_STEPS := model-check unit-check
CI_VARIANT_STEPS := bench-fourstate function-signoff synth floorplan place ci-flow
ci_steps = for step in $(1); do \
		SECONDS=0; \
		$(MAKE) --no-print-directory $(2) $$step || exit 1; \
		echo "ci: $(3)$$step took $$SECONDS s"; \
	done
ci:
	$(call ci_steps,$(CI_STEPS))
	for variant in $(VARIANTS); do \
		echo "ci: $$variant"; \
		$(MAKE) --no-print-directory VARIANT=$$variant ci-variant || exit 1; \
	done
ci-variant:
	$(call ci_steps,$(CI_VARIANT_STEPS),VARIANT=$(VARIANT),$(VARIANT) )
.PHONY: model-check unit-check ring-sweep function-signoff ci ci-variant

# Every bench run in the four-state simulator, which also evaluates the RTL's
# assertions (the 20-cycle write latency, no read and write of one word at one edge)
# A run's log is named after its plusargs, with the folder of a case
# (stack6/NAME) joined to its name.
BENCH_FILES = $(RTL) tb/models/fakeregfile_128x64.sv tests/smoke/icg_model.sv tb/grebe_tb.sv
FOURSTATE := $(BUILD)/fourstate
bench-fourstate:
	mkdir -p $(FOURSTATE)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(FOURSTATE)/runs.txt
	printf '%s\n' $(BENCH_FILES) > $(FOURSTATE)/files.f
	while read -r run; do \
		echo "bench-fourstate: $$run"; \
		log=$${run//[ +=]/_}; log="$(FOURSTATE)/$${log//\//_}.log"; \
		$(FOUR_STATE_SIM) -f $(FOURSTATE)/files.f $(call sim_defines,$(RTL_DEFINES)) --top grebe_tb --timescale 1ns/1ps \
			$$run +period_ns=$(CORE_PERIOD_NS) > "$$log" 2>&1 || { tail -20 "$$log"; exit 1; }; \
		tail -1 "$$log" | grep -qx 'BENCH PASS' || { echo "bench-fourstate: no BENCH PASS in $$run"; exit 1; }; \
	done < $(FOURSTATE)/runs.txt
	echo "bench-fourstate: every run passed"
.PHONY: bench-fourstate

# The project's own checks of the targets that sign-off does not measure
include scripts/own/checks.mk

# Power report of the three windows, from the own power check on the routed
# block, compared with the whole sign-off run when there is one
SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json
$(OWN)/power/full.json: $(FINAL)/$(TOP).gds scripts/own/power_windows.py
	$(MAKE) --no-print-directory check-power-ratio OWN_STAGE=final

# The hand-off power report comes from the own power check and the whole
# sign-off run of the finished layout
HANDOFF_OWN := $(OWN)
HANDOFF_REPORT := $(SIGNOFF_REPORT)
$(VIEW_PREFIX)_power.rst: $(HANDOFF_OWN)/power/full.json scripts/power_report.py $(wildcard $(HANDOFF_REPORT))
	mkdir -p $(@D)
	python3 scripts/power_report.py --power $(HANDOFF_OWN)/power --log $(HANDOFF_OWN)/check-power-ratio.log \
		--macro-mw $(OWN_MACRO_MW) --macros $(SRAM_COUNT) --corner "TT (0.7 V, 25 C)" \
		--def $(HANDOFF)/$(TOP).def --signoff "$(wildcard $(HANDOFF_REPORT))" --output $@

# Cells that each stage added beyond synthesis, with their area and their
# power in the own power check's full-load window, and every hold buffer
# sorted by the path that it mends
LEDGER := $(BUILD)/ledger
LEDGER_STAGES := cts grt route eco
$(foreach stage,$(LEDGER_STAGES),$(LEDGER)/$(stage).v): $(LEDGER)/%.v: $(BUILD)/%/$(TOP).odb flow/export.tcl
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_DEF=$(LEDGER)/$*.def STAGE_NETLIST=$@ $(LAYOUT) flow/export.tcl > $(LEDGER)/$*.log
$(LEDGER)/power.txt: $(OWN)/power/full.json scripts/instance_power.tcl
	mkdir -p $(@D)
	env -u SCAN_EN_FREE POWER_LIBS="$(OWN_POWER_LIBS)" POWER_LEFS="$(LAYOUT_LEF_FILES)" POWER_DEF=$(FINAL)/$(TOP).def \
		POWER_SDC=constraints/grebe_func.sdc POWER_SPEF=$(FINAL)/$(TOP).spef POWER_VCD=$(OWN)/power/full.vcd \
		POWER_SCOPE=grebe_activity_tb/bench/dut POWER_TABLE=$@ $(LAYOUT) scripts/instance_power.tcl > $(LEDGER)/power.log
ledger: $(foreach stage,$(LEDGER_STAGES),$(LEDGER)/$(stage).v) $(LEDGER)/power.txt scripts/cell_ledger.py
	python3 scripts/cell_ledger.py --stage synth=$(BUILD)/synth/$(TOP).v --stage floorplan=$(BUILD)/floorplan/$(TOP).v \
		--stage place=$(BUILD)/place/$(TOP).v $(foreach stage,$(LEDGER_STAGES),--stage $(stage)=$(LEDGER)/$(stage).v) \
		--liberty $(SYNTH_LIB_FILES) --power $(LEDGER)/power.txt --holds $(LEDGER)/holds.tsv | tee $(LEDGER)/ledger.txt
.PHONY: ledger

# Standard-cell leakage by threshold voltage at SS (100 C) and at the power
# corner, TT (25 C), of the finished layout
LEAKAGE_LAYOUT ?= $(FINAL)
leakage: $(LEAKAGE_LAYOUT)/$(TOP).gds scripts/leakage.tcl
	mkdir -p $(LEDGER)
	for corner in SS TT; do \
		env -u SCAN_EN_FREE LEAKAGE_LIBS="$(subst _SS_,_$${corner}_,$(SYNTH_LIB_FILES))" LEAKAGE_LEFS="$(LAYOUT_LEF_FILES)" \
			LEAKAGE_DEF=$(LEAKAGE_LAYOUT)/$(TOP).def LEAKAGE_SDC=constraints/grebe_func.sdc LEAKAGE_CORNER=$$corner \
			$(LAYOUT) scripts/leakage.tcl | grep '^leakage:'; \
	done | tee $(LEDGER)/leakage.txt
.PHONY: leakage

# Worst setup paths into and out of the SRAMs and at each edge, timed on the
# layout and SS parasitics of the last whole sign-off run with the libraries
# that it read
signoff_libs = $(foreach lib,$(SYNTH_LIB_FILES),$(if $(wildcard $(SIGNOFF_OUT)/liberty$(lib)),$(SIGNOFF_OUT)/liberty$(lib),$(lib)))
timing-paths: $(SIGNOFF_OUT)/report.json scripts/timing_paths.tcl
	env -u SCAN_EN_FREE PATH_LIBS="$(signoff_libs)" PATH_ODB=$(SIGNOFF_OUT)/layout/final.odb \
		PATH_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef PATH_SDC=constraints/grebe_func.sdc \
		PATH_REPORT=$(SIGNOFF_OUT)/timing_paths.txt openroad -threads $(THREADS) -no_init -exit scripts/timing_paths.tcl
.PHONY: timing-paths

# Setup at SS by unit and pipeline stage, and the plan's hard paths, on the
# layout and SS parasitics of a whole sign-off run (MAP_RUN) at the period
# of the committed constraints
MAP_RUN ?= $(SIGNOFF_OUT)
map_libs = $(foreach lib,$(SYNTH_LIB_FILES),$(if $(wildcard $(MAP_RUN)/liberty$(lib)),$(MAP_RUN)/liberty$(lib),$(lib)))
budget-map: $(MAP_RUN)/report.json scripts/budget_map.tcl
	env -u SCAN_EN_FREE MAP_LIBS="$(map_libs)" MAP_ODB=$(MAP_RUN)/layout/final.odb MAP_SPEF=$(MAP_RUN)/parasitics/SS.spef \
		MAP_SDC=constraints/grebe_func.sdc MAP_REPORT=$(MAP_RUN)/budget_map.txt \
		openroad -threads $(THREADS) -no_init -exit scripts/budget_map.tcl
.PHONY: budget-map

# Hold slack of every endpoint at FF in both modes, as sign-off's extraction
# (the parasitics view), the flow's extraction and the estimates at global
# route and placement read it, and by how much each overstates sign-off's
HOLD_MARGIN := $(BUILD)/hold_margin
hold_slacks = HOLD_LIBS="$(LIB_FILES_FF)" HOLD_ODB=$(FINAL)/$(TOP).odb HOLD_RC=flow/layer_rc.tcl \
	$(LAYOUT) scripts/hold_slacks.tcl
hold-margin: $(EXTRACTED) scripts/hold_slacks.tcl scripts/hold_compare.py
	mkdir -p $(HOLD_MARGIN)
	for reading in signoff=$(EXTRACTED) flow=$(FINAL)/$(TOP).spef global_route=global_route placement=placement; do \
		name=$${reading%%=*}; spef=$${reading#*=}; \
		SCAN_EN_FREE=1 HOLD_SDC=constraints/grebe_func.sdc HOLD_SPEF=$$spef HOLD_TABLE=$(HOLD_MARGIN)/func_$$name.txt \
			$(hold_slacks) || exit 1; \
		env -u SCAN_EN_FREE HOLD_SDC=constraints/grebe_shift.sdc HOLD_SPEF=$$spef HOLD_TABLE=$(HOLD_MARGIN)/shift_$$name.txt \
			$(hold_slacks) || exit 1; \
		cat $(HOLD_MARGIN)/func_$$name.txt $(HOLD_MARGIN)/shift_$$name.txt > $(HOLD_MARGIN)/both_$$name.txt; \
	done
	python3 scripts/hold_compare.py --reference $(HOLD_MARGIN)/both_signoff.txt --reading flow=$(HOLD_MARGIN)/both_flow.txt \
		--reading global_route=$(HOLD_MARGIN)/both_global_route.txt --reading placement=$(HOLD_MARGIN)/both_placement.txt \
		| tee $(HOLD_MARGIN)/compare.txt
.PHONY: hold-margin

# Shift-mode hold of each clock pair on the block that the hold ECO's shift
# pass takes in, before it pads anything
crossing-hold: $(BUILD)/eco/$(TOP).odb scripts/crossing_hold.tcl
	env -u SCAN_EN_FREE HOLD_LIBS="$(LIB_FILES_FF)" HOLD_ODB=$(BUILD)/eco/func.odb HOLD_SPEF=$(BUILD)/eco/func.spef \
		HOLD_SDC=constraints/grebe_shift.sdc HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) $(LAYOUT) scripts/crossing_hold.tcl
.PHONY: crossing-hold
