# Product stage trial settings

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export DESIGN_NAME = grebe_mul255_trial
export DESIGN_NICKNAME = grebe_mul255_trial
export SDC_FILE = $(GREBE_ROOT)/tests/trial/grebe_mul255_trial.sdc

# Small outline on the platform's grid, with no SRAMs, pin sides or chains
export CORE_MARGIN_UM = 1.08
export PRE_IO_PLACEMENT_TCL =
export PDN_TCL = $(PLATFORM_DIR)/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_DETAIL_PLACE_TCL = $(GREBE_FLOW)/padding.tcl
