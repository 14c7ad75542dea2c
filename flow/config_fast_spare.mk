# Release 3.2, release 3.1 with spare cells: the settings of release 3.1 (config_fast_lp.mk) with the spare
# step after global placement. Only what this file sets differs; doc/plan.rst, section "Release 3.2",
# derives each value.
export CSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CSI_ROOT)/flow/config_fast_lp.mk

# The spare step adds the groups once the global placement stands, then runs the placement's own hook.
export POST_GLOBAL_PLACE_TCL = $(CSI_ROOT)/flow/spare_cells.tcl

# One group: two scan flip-flops of the kind the scan swap makes, low-threshold gates of x1 drive, a
# buffer of x4, two of the hold repair's delay cells, and a tie high and low; a clock gate in every fourth.
export SPARE_GROUP = dff:SDFHx1_ASAP7_75t_L:2 nand2:NAND2x1_ASAP7_75t_L:2 nor2:NOR2x1_ASAP7_75t_L:2 \
	inv:INVx1_ASAP7_75t_L:2 aoi22:AOI22x1_ASAP7_75t_L:1 oai22:OAI22x1_ASAP7_75t_L:1 \
	oai21:OAI21x1_ASAP7_75t_L:1 xor2:XOR2x1_ASAP7_75t_L:1 buf4:BUFx4_ASAP7_75t_L:1 hold:HB1xp67_ASAP7_75t_R:2
export SPARE_GROUP_EXTRA = icg:ICGx1_ASAP7_75t_L:1
export SPARE_EXTRA_EVERY = 4
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L

# Every logic cell within SPARE_REACH um of a group's centre at global placement, and the control units'
# registers within SPARE_CONTROL_REACH, below the spare check's 20 um, since detailed placement moves both.
export SPARE_REACH = 19
export SPARE_CONTROL_REACH = 17
export SPARE_CONTROL_UNITS = u_regs u_sequencer u_chan_store u_report_tx u_ranker

# The spare flip-flops are clocked from a tie cell, so the flow's checks let them stand unclocked.
export CHECK_UNCLOCKED_SPARES = spare_g*

# The leakage recovery keeps the spare flip-flops at their cells, and spends no setup slack on the control
# units' registers in the core domain.
export VT_RECOVERY_SKIP = spare_g*
export VT_RECOVERY_KEEP_UNITS = u_regs u_sequencer u_chan_store u_report_tx
export VT_RECOVERY_KEEP_CLOCK = clk
