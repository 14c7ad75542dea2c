# a mode's constraints resolved on the routed block, with every corner loaded as in sign-off, so that the
# port budgets name the register that the mean clock arrival picks instead of the procedure that finds it
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
