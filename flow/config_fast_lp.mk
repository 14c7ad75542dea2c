# Release 3.1, release 3.0 recovered for power and area: the settings of release 3.0 (config_fast.mk) on a
# netlist of the recovery profile. Only what this file sets differs; doc/plan.rst, section "Release 3.1",
# derives each value.
export CSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CSI_ROOT)/flow/config_fast.mk

# The recovered netlist fills less of the same outline: 6,292.4 um² of cells with taps in 12,719.8 um²
# of free core, 49.5% (run lp3).
export CORE_UTILIZATION_TARGET = 0.49

# Every signal pin stands where release 3.0 has it.
export PIN_REFERENCE = $(CSI_ROOT)/fast_lp/release_3_0_ports.txt

# The tree is brought to release 3.0's mean arrival at the port registers at the slow and fast corners, as
# the tree step measures it on release 3.0's placement (clk 297.4 and 171.0 ps, axil_clk 298.7 and 170.9
# ps), less what routing added to release 3.1's arrival beyond release 3.0's in runs lp1 and lp2 (clk 1.3
# ps at both corners, axil_clk -0.2 and 0.1 ps).
export CLOCK_LATENCY_TARGETS = clk 296.1 169.7 axil_clk 298.9 170.8

# An SRAM clock may arrive up to this many ps outside the span of the register clocks, a tenth of the skew
# limit; the check is there for the tens of ps of a macro tree.
export CLOCK_SRAM_MARGIN = 4

# Neighbours in a chain share a clock gate where they lie within the cap, in um.
export SCAN_ORDER = branches
export SCAN_NEIGHBOUR_CAP = 20

# Hold repair may use the kit's delay cells, which the platform bars with the narrow cells. The platform
# sets the list after this file, so the list overrides it.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG*
export HOLD_SLACK_MARGIN = 7

# the leakage recovery may spend setup and hold down to these floors of the flow's extracted timing, in ps
export VT_RECOVERY_SETUP_FLOOR = 5
export VT_RECOVERY_HOLD_FLOOR = 6
