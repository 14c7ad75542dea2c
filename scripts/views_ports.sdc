# a chip-level budget of the block's ports in the mode that views_mode names, the same for the flat block
# and for its views: every port at the clock edge, the specification's uncertainty and the constraints'
# on-chip variation

set shift [expr {$::views_mode eq "shift"}]
create_clock -name clk -period [expr {$shift ? 5000 : $::views_period}] [get_ports clk]
create_clock -name axil_clk -period [expr {$shift ? 5000 : 2 * $::views_period}] [get_ports axil_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]
set_propagated_clock [all_clocks]
set_case_analysis $shift [get_ports scan_en]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set core_inputs [get_ports {rst_n s_chan_* m_rpt_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports {s_chan_* m_rpt_* scan_out*} -filter "direction == output"]
set register_inputs [get_ports {axil_rst_n s_axil_*} -filter "direction == input"]
set register_outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay -clock clk 0 $core_inputs
set_output_delay -clock clk 0 $core_outputs
set_input_delay -clock axil_clk 0 $register_inputs
set_output_delay -clock axil_clk 0 $register_outputs
set_load 4.0 [all_outputs]
