# Release 3.2.1: release 3.2 with the core reset's event mend on its spare cells, in the metal and via layers
# alone (fast_metal_eco/). Its RTL and bench are release 3.0's patched copy with the mend and its tests.
include = "signoff/csi_engine_fast_metal_eco.limits.toml"
design = "build/fast_metal_eco/design.json"
related_clocks = [["clk", "axil_clk"]]
patience = 3

# A layout kept aside can be judged with -D layout=FOLDER -D netlist=FILE.
[vars]
layout = "build/fast_metal_eco/flow/results/asap7/csi_engine/base"
netlist = "build/fast_metal_eco/synth/csi_engine.v"

[files]
synth = "$netlist"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# hand-off views, committed for chip integration and rebuilt by make metal-eco-views
[[rebuilt]]
committed = "views/fast_metal_eco/csi_engine.lef"
built = "build/fast_metal_eco/views/csi_engine.lef"

[[rebuilt]]
committed = "views/fast_metal_eco/csi_engine_*.lib"
built = "build/fast_metal_eco/views/csi_engine_*.lib"

[[rebuilt]]
committed = "views/fast_metal_eco/csi_engine_spares.txt"
built = "build/fast_metal_eco/views/csi_engine_spares.txt"

# Every cell, fill too, stays where release 3.2 put it.
[frozen]
start = "build/fast_spare/flow/results/asap7/csi_engine/base/6_final.def"
reason = "release 3.2.1 maps the mend onto the spare cells of release 3.2's routed database and routes only the nets whose pins change"

# Bounds of the change: no cell is added, removed, moved or resized, and only the nets with new or moved pins
# that fast_spare/metal/map_change.py lists for the mend are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

# the floors of release 3.2: setup at least +10 ps and hold at least +5 ps, in both modes at SS and FF
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets of the ports that the specification leaves open, as constraints/fast/func.sdc gives them.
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
input_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.407]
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
workload = "+test=workload +cases=build/fast_metal_eco/src/tests/cases/full_load"
from_ns = 2134.315
to_ns = 18410.315
# The specification assumes 1.5 mW at 1,105.92 MHz for each SRAM that the workload accesses, and all ten
# are: a search reads the eight channel macros of both points and both A-block macros. A macro's power is
# dynamic, so at 1,228.80 MHz that is 1.5 mW x 40/36 = 1.667 mW. In the window Liberty gave the least-used
# instance of each macro 0.129 mW (fakeram7_256x32, point A's channel macros, which the B passes leave idle)
# and 0.548 mW (fakeram7_128x64, the A factor), so each instance gets the difference on top.
macro_mw.fakeram7_256x32 = 1.538
macro_mw.fakeram7_128x64 = 1.119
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
