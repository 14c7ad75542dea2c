`verilator_config
// package constants that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*rtl/csi_pkg.sv"
// the unit testbench model of the clock-gate wrapper
lint_off -rule DECLFILENAME -file "*tests/unit/clock_gate_model.sv"
// fixed-latency units whose results are taken at the cycles of the schedule, not by their valid
lint_off -rule PINCONNECTEMPTY -file "*rtl/csi_tri_update.sv" -match "*out_valid*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/csi_scorer.sv" -match "*out_valid*"
// bits 63:48 of A-factor word 1 are zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_tri_update.sv" -match "*fac_read_data*"
// pass and rank flags are formed for every program cycle, and only some cycles use them
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_tri_update.sv" -match "*'b_at'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_tri_update.sv" -match "*'a_at'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_tri_update.sv" -match "*'a2'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_tri_update.sv" -match "*'b2'*"
// slot fields that the scorer does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_scorer.sv" -match "*'tri_slot'*"

// AXI4-Lite address bits 1:0, data bits 31:24 and strobe 3 address no register field
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_regs.sv" -match "*s_axil_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_regs.sv" -match "*s_axil_araddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_regs.sv" -match "*s_axil_wdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_regs.sv" -match "*s_axil_wstrb*"
// the report header's code, report number and zero bits are made in the transmitter
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_report_tx.sv" -match "*rpt_header*"
// scan chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/csi_engine.sv" -match "*scan_in*"
