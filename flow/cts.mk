# clock tree
export PRE_CTS_TCL = $(CSI_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(CSI_ROOT)/flow/clock_tree_repair.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_SKEW_LIMIT = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew $(CTS_SKEW_LIMIT)

# The SDC is read again once the tree stands, so that the port budgets follow it. The flow unsets
# SDC_FILE by then, so the path travels under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(CSI_ROOT)/constraints/func.sdc

# repair after the tree and at global routing, at both corners; hold is over-repaired at the fast corner
# by the margin that extraction took from it on earlier blocks
export HOLD_SLACK_MARGIN = 10
