# Grebe layout settings

GREBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GREBE_FLOW := $(GREBE_ROOT)/flow
FLOW_HOME ?= /opt/orfs/flow

export DESIGN_NAME = grebe
export DESIGN_NICKNAME = grebe
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Libraries and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_VIEW = $(GREBE_ROOT)/build/grebe/views/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(SRAM_VIEW)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export LAYER_PARASITICS_FILE = $(GREBE_FLOW)/layer_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# The platform lists its own cells after this file is read, so the list
# is forced here. DFFHQx4 has no scan twin. Scan flops, clock gates and
# lockup latches enter only by script, and repair may only resize them.
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL*
DONT_USE_SYNTH = $(DONT_USE_LAYOUT) SDF* ICG* DLL*
override export DONT_USE_CELLS = $(DONT_USE_LAYOUT)

# Synthesis, at the slow corner
SYNTH_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),$(filter-out %FAKE.lib,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))) $(SRAM_LIB)
SYNTH_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
	$(SRAM_LEF)
LAYOUT_LEF_FILES = $(filter-out $(SRAM_LEF),$(SYNTH_LEF_FILES)) $(SRAM_VIEW)
export SDC_FILE = $(GREBE_ROOT)/constraints/grebe_func.sdc
export SYNTH_PARAMETERS = LANES=2
export SCAN_EN_FREE = 1

# Floorplan
# The outline is sized from the scan netlist in the floorplan hook.
export CORE_TARGET_UTILISATION = 0.54
export CORE_TARGET_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(GREBE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(GREBE_FLOW)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(GREBE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GREBE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SRAM_CHANNEL_UM = 12
export TAPCELL_TCL = $(GREBE_FLOW)/taps.tcl
export PDN_TCL = $(GREBE_FLOW)/pdn.tcl

# Placement
export SCAN_CHAINS = 20
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GREBE_FLOW)/scan_stitch.tcl

# Repair
export PLACE_SETUP_MARGIN_PS = 0
export POST_DETAIL_PLACE_TCL = $(GREBE_FLOW)/repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
