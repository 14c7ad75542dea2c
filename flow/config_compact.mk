# Release 2.0, the compact derivative: the settings of release 1.0 (config.mk) on a smaller outline. Only
# what this file sets differs; doc/plan.rst, section "Release 2.0", derives each value.
export CSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CSI_ROOT)/flow/config.mk

# outline: 3:2 under 16,500 um2 of die, on the 2.16 um height step, with the core margin of release 1.0
export DIE_AREA = 0 0 155.736 105.840
export CORE_AREA = 2.160 2.160 153.576 103.680
export CORE_UTILIZATION_TARGET = 0.66

# The array's pin channels and the band between its rows are held near the content of release 1.0 by
# partial placement blockages, in percent of their rows, and the rest of the logic goes east of it.
export ARRAY_CHANNEL_DENSITY = 40
export ARRAY_BAND_DENSITY = 75
export PLACE_DENSITY = 0.72

# The trial's global route left one gcell edge a track over its adjusted capacity, in the adder logic of
# the triangular update under the keep-out, where the placer's routing estimate had put its crowded 1% at
# 90% of the target; the placer swells cells until the demand meets this target, here 90% of capacity.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
