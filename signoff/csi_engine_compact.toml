# Release 2.0: the RTL of release 1.1 laid out afresh in the compact outline of flow/config_compact.mk.
include = "signoff/csi_engine_compact.limits.toml"
design = "build/eco1/design.json"
related_clocks = [["clk", "axil_clk"]]
patience = 3

# A layout kept aside can be judged with -D layout=FOLDER -D netlist=FILE.
[vars]
layout = "build/compact/flow/results/asap7/csi_engine/base"
netlist = "build/eco1/synth/csi_engine.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# hand-off views, committed for chip integration and rebuilt by make compact-views
[[rebuilt]]
committed = "views/compact/csi_engine.lef"
built = "build/compact/views/csi_engine.lef"

[[rebuilt]]
committed = "views/compact/csi_engine_*.lib"
built = "build/compact/views/csi_engine_*.lib"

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

# BRESP and RRESP are always OKAY (doc/interface.rst, AXI4-Lite handshakes).
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "BRESP and RRESP are always OKAY, so all four bits are tied low"

# Registers are word-addressed and no field reaches above bit 23 (doc/interface.rst, Registers).
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "address bits 1:0 are ignored, since registers are 32-bit words, and the widest writable field is NOISE_VAR bits 23:0, so the top data byte and its strobe are never stored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches (DLLx1) where a scan chain passes from one clock domain to the other; open while the clock is low, they give the shift path between the two clock trees half a shift cycle of hold margin"

# The block is fed from the chip's bumps through its M9 straps. Each rail's bumps lie 43.2 um apart in x,
# on every fourth M9 strap of that rail, and 50 um apart in y, and each feeds its strap at three points
# under a 16 um pad. The compact die holds four columns of VSS and three of VDD (doc/integration.rst,
# Release 2.0), the two rows stand 25.76 um inside the core's south and north edges.
[power]
mode = "func"
# The specification assumes 1.5 mW for each SRAM that the workload accesses, and all ten are: a search
# reads the eight channel macros of both points and both A-block macros. Liberty's clock energy gave the
# least-used instance of each macro 0.143 mW (fakeram7_256x32, point A's channel macros) and 0.316 mW
# (fakeram7_128x64, the A factor) in the workload of run1, so each instance gets the difference on top.
macro_mw.fakeram7_256x32 = 1.357
macro_mw.fakeram7_128x64 = 1.184
sources.VDD = [
    ["M9", 32.36, 21.92], ["M9", 32.36, 27.92], ["M9", 32.36, 33.92], ["M9", 75.56, 21.92],
    ["M9", 75.56, 27.92], ["M9", 75.56, 33.92], ["M9", 118.76, 21.92], ["M9", 118.76, 27.92],
    ["M9", 118.76, 33.92], ["M9", 32.36, 71.92], ["M9", 32.36, 77.92], ["M9", 32.36, 83.92],
    ["M9", 75.56, 71.92], ["M9", 75.56, 77.92], ["M9", 75.56, 83.92], ["M9", 118.76, 71.92],
    ["M9", 118.76, 77.92], ["M9", 118.76, 83.92],
]
sources.VSS = [
    ["M9", 7.56, 21.92], ["M9", 7.56, 27.92], ["M9", 7.56, 33.92], ["M9", 50.76, 21.92],
    ["M9", 50.76, 27.92], ["M9", 50.76, 33.92], ["M9", 93.96, 21.92], ["M9", 93.96, 27.92],
    ["M9", 93.96, 33.92], ["M9", 137.16, 21.92], ["M9", 137.16, 27.92], ["M9", 137.16, 33.92],
    ["M9", 7.56, 71.92], ["M9", 7.56, 77.92], ["M9", 7.56, 83.92], ["M9", 50.76, 71.92],
    ["M9", 50.76, 77.92], ["M9", 50.76, 83.92], ["M9", 93.96, 71.92], ["M9", 93.96, 77.92],
    ["M9", 93.96, 83.92], ["M9", 137.16, 71.92], ["M9", 137.16, 77.92], ["M9", 137.16, 83.92],
]
