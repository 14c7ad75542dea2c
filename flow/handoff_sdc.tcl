# a mode's constraints resolved on the routed block (the database, or the DEF with HANDOFF_DEF), with the
# corners of HANDOFF_CORNERS loaded (every corner, as in sign-off, by default), so that the port budgets name
# the register that the mean clock arrival picks instead of the procedure that finds it
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : {SS TT FF}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(HANDOFF_DEF)]} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
} else {
  read_db $::env(HANDOFF_ODB)
}
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
