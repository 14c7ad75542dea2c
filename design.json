{
  "top": "csi_engine",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/csi_tables_pkg.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_sram_256x32.sv",
    "rtl/csi_sram_128x64.sv",
    "rtl/csi_chan_store.sv",
    "rtl/csi_cmac_lane.sv",
    "rtl/csi_beam_proj.sv",
    "rtl/csi_gram.sv",
    "rtl/csi_rsqrt.sv",
    "rtl/csi_tri_update.sv",
    "rtl/csi_log2.sv",
    "rtl/csi_scorer.sv",
    "rtl/csi_ranker.sv",
    "rtl/csi_report_tx.sv",
    "rtl/csi_sequencer.sv",
    "rtl/csi_regs.sv",
    "rtl/csi_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.90422, "target_ns": 0.90422},
    {"port": "axil_clk", "period_ns": 1.80844, "target_ns": 1.80844}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "csi_engine_tb",
    "files": ["tb/csi_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=mixed",
      "+test=restrict",
      "+test=degenerate",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=backpressure",
      "+test=framing",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
