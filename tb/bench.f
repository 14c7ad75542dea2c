rtl/csi_pkg.sv
rtl/csi_tables_pkg.sv
rtl/csi_reset_sync.sv
rtl/csi_clock_gate.sv
rtl/csi_sram_256x32.sv
rtl/csi_sram_128x64.sv
rtl/csi_regs.sv
rtl/csi_chan_store.sv
rtl/csi_cmac_lane.sv
rtl/csi_beam_proj.sv
rtl/csi_gram.sv
rtl/csi_rsqrt.sv
rtl/csi_tri_update.sv
rtl/csi_log2.sv
rtl/csi_scorer.sv
rtl/csi_ranker.sv
rtl/csi_report_tx.sv
rtl/csi_sequencer.sv
rtl/csi_engine.sv
sim/fakeram7_256x32.sv
sim/fakeram7_128x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/csi_engine_tb.sv
