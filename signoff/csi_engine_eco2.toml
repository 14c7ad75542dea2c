# Release 1.0.1: the core reset's event mend as a functional ECO on the routed database of release 1.0.
include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine_eco2_removed.toml"]
design = "build/eco2/design.json"
related_clocks = [["clk", "axil_clk"]]
patience = 3

# A layout kept aside can be judged with -D layout=FOLDER -D netlist=FILE.
[vars]
layout = "build/eco2/flow/results/asap7/csi_engine/base"
netlist = "build/eco2/synth/csi_engine.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# hand-off views, committed for chip integration and rebuilt by make eco2-views
[[rebuilt]]
committed = "views/release_1_0_1/csi_engine.lef"
built = "build/eco2/views/csi_engine.lef"

[[rebuilt]]
committed = "views/release_1_0_1/csi_engine_*.lib"
built = "build/eco2/views/csi_engine_*.lib"

# What the ECO may change in the routed database of release 1.0.
[frozen]
start = "build/flow/results/asap7/csi_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.0.1 is a functional ECO on the routed database of release 1.0; the exceptions are in signoff/csi_engine_eco2_removed.toml"

# Bounds of the change, from the ECO's report (runs/release_1_0_1.rst): 38 cells added (19 of the two changed
# cones, 4 buffers in front of kept loads and 15 of timing repair) and the 3 cells of the old cones removed.
# No kept cell may move or change size. The ECO gives 73 nets new or moved pins, and the router may move up
# to a third as many again around them.
[[goal]]
figure = "cells_added"
max = 38

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 97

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
# on every second M9 strap of that rail, and 50 um apart in y, and each feeds its strap at three points
# under a 16 um pad (doc/integration.rst).
[power]
mode = "func"
# Full load: the testbench's workload run on the case folder full_load, with both points at 8 ports and
# rank 2, over the own power check's window of 20,000 cycles of B passes from 2,000 cycles after the pair
# is complete (its full_load.window).
workload = "+test=workload +cases=build/eco2/src/tests/cases/full_load"
from_ns = 2371.180
to_ns = 20455.580
# The specification assumes 1.5 mW for each SRAM that the workload accesses, and all ten are: a search
# reads the eight channel macros of both points and both A-block macros. In the window Liberty gave the
# least-used instance of each macro 0.129 mW (fakeram7_256x32, point A's channel macros, which the B passes
# leave idle) and 0.504 mW (fakeram7_128x64, the A factor), so each instance gets the difference on top.
macro_mw.fakeram7_256x32 = 1.371
macro_mw.fakeram7_128x64 = 0.996
sources.VDD = [
    ["M9", 10.76, 25.16], ["M9", 10.76, 31.16], ["M9", 10.76, 37.16], ["M9", 53.96, 25.16],
    ["M9", 53.96, 31.16], ["M9", 53.96, 37.16], ["M9", 97.16, 25.16], ["M9", 97.16, 31.16],
    ["M9", 97.16, 37.16], ["M9", 140.36, 25.16], ["M9", 140.36, 31.16], ["M9", 140.36, 37.16],
    ["M9", 10.76, 75.16], ["M9", 10.76, 81.16], ["M9", 10.76, 87.16], ["M9", 53.96, 75.16],
    ["M9", 53.96, 81.16], ["M9", 53.96, 87.16], ["M9", 97.16, 75.16], ["M9", 97.16, 81.16],
    ["M9", 97.16, 87.16], ["M9", 140.36, 75.16], ["M9", 140.36, 81.16], ["M9", 140.36, 87.16],
]
sources.VSS = [
    ["M9", 29.16, 25.16], ["M9", 29.16, 31.16], ["M9", 29.16, 37.16], ["M9", 72.36, 25.16],
    ["M9", 72.36, 31.16], ["M9", 72.36, 37.16], ["M9", 115.56, 25.16], ["M9", 115.56, 31.16],
    ["M9", 115.56, 37.16], ["M9", 158.76, 25.16], ["M9", 158.76, 31.16], ["M9", 158.76, 37.16],
    ["M9", 29.16, 75.16], ["M9", 29.16, 81.16], ["M9", 29.16, 87.16], ["M9", 72.36, 75.16],
    ["M9", 72.36, 81.16], ["M9", 72.36, 87.16], ["M9", 115.56, 75.16], ["M9", 115.56, 81.16],
    ["M9", 115.56, 87.16], ["M9", 158.76, 75.16], ["M9", 158.76, 81.16], ["M9", 158.76, 87.16],
]
