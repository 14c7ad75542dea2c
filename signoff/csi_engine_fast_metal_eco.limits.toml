kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.81380
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.62760
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_chan_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_rpt_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.990]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_subband_hypothesis_cycles"
max = 16.5

# the footprint of releases 1.0 and 1.1: die 165.888 x 112.320 um
[[goal]]
figure = "die_area_um2"
max = 18633

# standard-cell power of the workload at TT, spares included
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

# cell area, spares included
[[goal]]
figure = "cell_area_um2"
max = 7430

# a change of the metal and via layers alone: the cells, their places and the fill, the pins and the outline
# stay as release 3.2's routed layout has them; the configuration names that layout as the start
[frozen]
keep = ["base_layers", "pins", "outline"]
