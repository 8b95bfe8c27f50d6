# Grebe six-level derivative settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SYNTH_PARAMETERS = LANES=2 LEVELS=6

# Floorplan
# The hook sizes the core from the scan netlist until the RTL freeze pins it
export CORE_WIDTH_UM =
export CORE_HEIGHT_UM =
export STACK_LEVELS = 6

# Hold level 0's pin edge where the four-level block has it, and grow the
# rows westward. The level 0 read address from the in-flight table and the
# crossing into the flatten then keep their length, and only the flatten's
# wires to the east output grow with the wider die.
export SRAM_LEVEL0_EDGE_UM = 110.94

# Placement
# A sixth row of spare clusters, because the macro rows take the middle
# columns of four of the five rows and the band between them is taller
export SPARE_ROWS = 6

# Static drop
# One feed row crosses each macro row, at equal distance from the two rows'
# centres, and the rows stay 50 um apart
FEED_FIRST_UM = 31.16

# Pictures
GRID_PICTURE_AREA = 30 76 117 115
