# hand-off views of the routed block in one mode at one corner; each runs in a session of its own,
# because with several corners loaded the fast view takes the slow clock-to-output delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# the mode's constraints with the tree built and without input drivers, which the top supplies
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name csi_engine $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
