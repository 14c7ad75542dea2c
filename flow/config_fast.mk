# Release 3.0, the 1,228.80 MHz grade: the settings of release 1.0 (config.mk) on the grade's constraints,
# in the same outline. Only what this file sets differs; doc/plan.rst, section "Release 3.0", derives each
# value.
export CSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CSI_ROOT)/flow/config.mk

export SDC_FILE = $(CSI_ROOT)/constraints/fast/func.sdc
export CLOCK_TREE_SDC = $(SDC_FILE)

# The grade's netlist fills more of the outline than release 1.0's frozen sizing did.
export CORE_UTILIZATION_TARGET = 0.56

# The array's pin channels and the band between its rows are held near the content of release 1.0 by
# partial placement blockages, in percent of their rows, and the rest of the logic goes east of it.
export ARRAY_CHANNEL_DENSITY = 40
export ARRAY_BAND_DENSITY = 75
