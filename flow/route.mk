# final report
export PRE_FINAL_REPORT_TCL = $(CSI_ROOT)/flow/layer_rc.tcl
