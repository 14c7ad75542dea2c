# supplies of the buffers that placement added
global_connect

# Partial blockages steer the global placement alone. They go once it ends, since the legalizer would
# take them as hard ones over the taps and end caps beneath.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
source $::env(CSI_ROOT)/flow/checks.tcl

# timing at the slow corner, with the placement's wire estimate
set report $::env(REPORTS_DIR)/3_3_place_gp.rpt
with_output_to_variable wns { report_wns -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
with_output_to_variable area { report_design_area }
puts "Placement: setup [string trim $wns], [string trim $tns], [string trim $setup]; hold [string trim $hold]"
puts "Placement: [string trim $area]"

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Placement: worst paths in $report"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
