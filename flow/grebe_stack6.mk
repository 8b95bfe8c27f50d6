# Grebe six-level derivative settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Synthesis
export SYNTH_PARAMETERS = LANES=2 LEVELS=6

# Floorplan
# Outline pinned at the derivative's RTL freeze, as the hook sized it from
# the scan netlist at 54% and 1.6:1: a core of 182.25 x 112.32 um (416 rows)
# in a die of 186.57 x 116.64 um (21,761.5 um2)
export CORE_WIDTH_UM = 182.25
export CORE_HEIGHT_UM = 112.32
export STACK_LEVELS = 6

# Keep level 0's pin edge as far from the east edge as in the four-level
# block, and grow the rows westward. The east port paths, whose budgets are
# the specification's, then keep their length, and the west-to-east paths
# into level 0 and the flatten, which sizing and the SRAM clock lead can
# mend, take the wider die.
export SRAM_LEVEL0_FROM_EAST_UM = 63.156

# Placement
# A sixth row of spare clusters, because the macro rows take the middle
# columns of four of the five rows and the band between them is taller
export SPARE_ROWS = 6

# Clock tree
# The west registers lead the mean by less than in the four-level block.
# The stack's decode registers, which E0 reaches through one mux, sit late
# in this build's tree, and each picosecond of lead past about 20 ps cost
# hold buffers on those paths: leads of 18, 21, 24 and 30 ps at FF left
# 353, 484, 444 and 539 hold buffers in all (plan, Clock tree and port
# registers).
export WEST_CLOCK_LEAD_PS = 18

# Static drop
# Three feed rows 50 um apart, the outer two crossing the macro rows at
# equal distance from their centres
FEED_FIRST_UM = 6.16

# Pictures
GRID_PICTURE_AREA = 40 76 128 115
