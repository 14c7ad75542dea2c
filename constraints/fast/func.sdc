# functional mode of the 1,228.80 MHz grade, in ps and fF

# clocks
create_clock -name clk -period 813.80 [get_ports clk]
create_clock -name axil_clk -period 1627.60 [get_ports axil_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# The chip's clock generator divides axil_clk from clk, and the two clock pins may lie up to 10 ps apart in
# either direction at chip level. Paths between the clocks carry that skew on top of the clocks' own uncertainty.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 37
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 37
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 18
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 18

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]

# Scan shift is off in this mode, so every scan mux and clock-gate test pin takes the functional path.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# core clock
set core_outside [at_mean_arrival clk]

# The core reset comes from a register of the chip's reset controller on clk, with no logic on the way, and
# is captured by the first stage of the reset pipeline next to the pin. It gets the channel stream's budget.
set_input_delay {*}$core_outside -max 360 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# channel stream
set channel_inputs [get_ports -filter "direction == input" s_chan_*]
set channel_outputs [get_ports -filter "direction == output" s_chan_*]
set_input_delay {*}$core_outside -max 360 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 360 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# report stream
set report_inputs [get_ports -filter "direction == input" m_rpt_*]
set report_outputs [get_ports -filter "direction == output" m_rpt_*]
set_input_delay {*}$core_outside -max 405 $report_inputs
set_input_delay {*}$core_outside -min 0 $report_inputs
set_output_delay {*}$core_outside -max 405 $report_outputs
set_output_delay {*}$core_outside -min 0 $report_outputs

# The scan ports carry nothing in this mode, but once the chains are stitched scan_in reaches the first
# flip-flop of each chain and the last one drives scan_out. Half a core period keeps those paths timed and
# leaves the other half for the route from the north edge.
set_input_delay {*}$core_outside -max 407 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 407 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# register clock
set register_outside [at_mean_arrival axil_clk]

# The register reset comes from the chip's reset controller on axil_clk, as the AXI4-Lite requests do, and
# gets their budget.
set_input_delay {*}$register_outside -max 990 [get_ports axil_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports axil_rst_n]

# AXI4-Lite
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$register_outside -max 990 $axil_inputs
set_input_delay {*}$register_outside -min 0 $axil_inputs
set_output_delay {*}$register_outside -max 990 $axil_outputs
set_output_delay {*}$register_outside -min 0 $axil_outputs

# interrupt
set_output_delay {*}$register_outside -max 990 [get_ports irq]
set_output_delay {*}$register_outside -min 0 [get_ports irq]
