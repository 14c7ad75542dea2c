# By default the router's timer takes the inputs of a gate that carry one signal as switching together. In
# the view writer that shortened the early path of an input that reaches one gate on two pins, so release
# 3.1's shift view at TT asked 4.73 ps more hold at m_rpt_tready than the timer's own path report and the
# flat block in OpenSTA. With VIEW_SEPARATE_INPUTS at 1 such inputs are timed one by one.
if {[info exists ::env(VIEW_SEPARATE_INPUTS)] && $::env(VIEW_SEPARATE_INPUTS) eq "1"} {
  set_joint_inputs 0
}
source [file join [file dirname [file dirname [info script]]] flow views.tcl]
