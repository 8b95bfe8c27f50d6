# Grebe layout settings

GREBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GREBE_FLOW := $(GREBE_ROOT)/flow
FLOW_HOME ?= /opt/orfs/flow

export DESIGN_NAME = grebe
export DESIGN_NICKNAME = grebe
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Libraries and corners. LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MASTER = fakeregfile_128x64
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
# SLVT stays barred until the first setup repair after placement, whose
# hooks allow it, and the share of SLVT is checked after every repair.
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL*
export SLVT_CELLS = *_ASAP7_75t_SL
export SLVT_MAX_PCT = 35
export SPARE_PREFIX = spare_
DONT_USE_SYNTH = $(DONT_USE_LAYOUT) SDF* ICG* DLL* $(SLVT_CELLS)
override export DONT_USE_CELLS = $(DONT_USE_LAYOUT) $(SLVT_CELLS)

# Synthesis, at the slow corner
SYNTH_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),$(filter-out %FAKE.lib,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))) $(SRAM_LIB)
SYNTH_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
	$(SRAM_LEF)
LAYOUT_LEF_FILES = $(filter-out $(SRAM_LEF),$(SYNTH_LEF_FILES)) $(SRAM_VIEW)
export SDC_FILE = $(GREBE_ROOT)/constraints/grebe_func.sdc
SYNTH_CORE_PERIOD_PS = 909
export SYNTH_PARAMETERS = LANES=2
export SCAN_EN_FREE = 1

# Floorplan
# The outline is the 1.1 GHz grade's, pinned in the floorplan hook: a core
# of 171.936 x 105.84 um (392 rows) inside a 2.16 um margin. Without
# CORE_WIDTH_UM and CORE_HEIGHT_UM the hook sizes the core from the scan
# netlist instead. The floorplan check holds the scan netlist's starting
# utilisation to 54%.
export CORE_TARGET_UTILISATION = 0.54
export CORE_TARGET_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16
export CORE_WIDTH_UM = 171.936
export CORE_HEIGHT_UM = 105.84
export PRE_FLOORPLAN_TCL = $(GREBE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(GREBE_FLOW)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(GREBE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(GREBE_FLOW)/macros.tcl
export STACK_LEVELS = 4
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SRAM_CHANNEL_UM = 12
export TAPCELL_TCL = $(GREBE_FLOW)/taps.tcl
export PDN_TCL = $(GREBE_FLOW)/pdn.tcl
export M9_STRAP_WIDTH_UM = 2.0
export M9_STRAP_PITCH_UM = 6.0
export M9_STRAP_OFFSET_UM = 0.5

# Placement
export SCAN_CHAINS = 20
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(GREBE_FLOW)/scan_stitch.tcl

# The registers of the west and east streams stay in a band along their edge
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GREBE_FLOW)/port_registers.tcl
export PORT_BAND_UM = 3

# Keep a site free on either side of the AO and OA masters under the
# detailed router's pin access faults, and of no other cell. The padding
# holds in every legalisation, so each stage that legalises sources it.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PADDED_MASTERS = AO32x* AO221x* AO331x* AO332x* OA332x*

# Spare cells for fixes on metal alone, a cluster at the centre of each cell
# of a 7 x 5 grid over the core, added after global placement (plan, Spare
# cells). The hook also pads, as every legalisation does.
export SPARE_COLUMNS = 7
export SPARE_ROWS = 5
export SPARE_KEEPOUT_UM = 2
export PRE_DETAIL_PLACE_TCL = $(GREBE_FLOW)/spares.tcl

# Repair
export PLACE_SETUP_MARGIN_PS = 0
export POST_DETAIL_PLACE_TCL = $(GREBE_FLOW)/repair.tcl

# Clock tree
# The SRAM clock pins leave the tree while it is built and are hung on an
# earlier point of it afterwards, so that they lead their driving flops at
# FF by SRAM_CLOCK_LEAD_PS. The hook repairs after reading the SDC again,
# which it takes from GREBE_SDC because the flow unsets SDC_FILE by then.
export PRE_CTS_TCL = $(GREBE_FLOW)/clock_detach.tcl
export POST_CTS_TCL = $(GREBE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export GREBE_SDC = $(SDC_FILE)
export SRAM_CLOCK_LEAD_PS = 50
# The hook's buffers are LVT like the tree. On a trial LVT tree the hook
# found no point that led lane 1's level 0 SRAM by the lead at FF through an
# RVT buffer.
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export RING_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# The west port registers' gates hang on an earlier point of the tree, so
# that their registers lead the mean arrival at FF by the plan's lead, with
# a window above it for the step between taps (plan, Clock tree)
export WEST_CLOCK_LEAD_PS = 30
export WEST_CLOCK_WINDOW_PS = 6
export WEST_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export WEST_CLOCK_TRIM_BUFFERS = $(foreach size,10 8 6f 4f 3 2,BUFx$(size)_ASAP7_75t_L)
export WEST_CLOCK_DELAY_BUFFERS = $(foreach size,2 3 4 4f 6f 8 10 12f,BUFx$(size)_ASAP7_75t_L)

# Tree structure: LVT buffers, a slew of 55 ps at the register clock pins
# and the plan's skew limit for the registers outside the port groups. At
# 45 ps the builder added a second buffer level behind more gates on the
# placement of run signoff_13 than on that of signoff_12, and built 567
# cells against 464; at 55 ps it built 443 and 472. Limits of 30 and 40 ps
# built the same trees. Under 30 ps the builder's own reserve for routing
# took up the limit, and it built over 700 cells (plan, Clock tree and port
# registers).
export CTS_BUF_LIST = $(foreach size,4f 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
CTS_SKEW_LIMIT_PS = 30
export CTS_LEAF_SLEW_PS = 55
# Aim at the clock inputs of the gates, which the builder leaves to its
# upper levels (runs/clock_tree_3.rst)
export CTS_GATE_SLEW_PS = 65

export SETUP_SLACK_MARGIN = 0
# Hold is repaired before routing on estimated wires, which overstated
# sign-off's hold slack by under 5 ps at 99% of the endpoints, and finally
# on the routed block by the ECO stage (plan, Hold margins)
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(GREBE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(GREBE_FLOW)/global_route_port.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Fill, for the ECO's own refill. Each threshold's implant needs its own.
FILL_CELL_MASTERS = $(foreach vt,$(ASAP7_USE_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(firstword $(subst VT, ,$(vt)))))

# Final report
# The grid's drop is judged from the integration notes' feed points by a
# script of the project's own, so the flow's analysis from every strap is
# left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1

# Static drop
# Feed points of the integration notes on every M9 strap, in rows 50 um
# apart from 25 um above the core's south edge
FEED_FIRST_UM = 25
FEED_PITCH_UM = 50
