# leakage recovery on the routed block, ahead of fill; the margin in ps is that of doc/plan.rst
export PRE_FILLCELL_TCL = $(CSI_ROOT)/flow/vt_recovery.tcl
export VT_RECOVERY_MARGIN = 40

# final report
export PRE_FINAL_REPORT_TCL = $(CSI_ROOT)/flow/layer_rc.tcl
