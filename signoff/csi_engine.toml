include = "signoff/csi_engine.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]
patience = 3

[files]
synth = "build/synth/csi_engine.v"
def = "build/flow/results/asap7/csi_engine/base/6_final.def"
gds = "build/flow/results/asap7/csi_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets of the ports that the specification leaves open, as constraints/func.sdc gives them.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axil_rst_n"
input_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axil_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.452]
load_ff = 4.0

# In shift the functional ports keep their functional budgets, and the scan ports get the tester's.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4.0

[[timing.port]]
name = "s_chan_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.990]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.990]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; in the RTL scan_in is unread and scan_out is tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches (DLLx1) where a scan chain passes from one clock domain to the other; open while the clock is low, they give the shift path between the two clock trees half a shift cycle of hold margin"
