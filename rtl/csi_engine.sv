module csi_engine
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  input  logic [95:0] s_chan_tdata,
  input  logic [1:0]  s_chan_tuser,
  input  logic        s_chan_tlast,
  input  logic        s_chan_tvalid,
  output logic        s_chan_tready,

  output logic [63:0] m_rpt_tdata,
  output logic        m_rpt_tlast,
  output logic        m_rpt_tvalid,
  input  logic        m_rpt_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic              core_rst;
  logic              axil_rst;

  logic              engine_enable;
  logic              cfg_valid;
  pair_cfg_t         cfg_committed;

  logic              pair_ready;
  pair_cfg_t         pair_cfg;
  logic [35:0]       pow0;
  logic [35:0]       pow1;
  logic              pair_release;
  logic              pair_stored;
  logic              chan_error_event;
  logic [15:0]       discard_count;

  logic              chan_rd_en;
  logic              chan_rd_point;
  logic [7:0]        chan_rd_addr;
  logic [95:0]       chan_rd_data;
  logic [7:0]        chan_ram_chip_enable;
  logic [7:0]        chan_ram_write_enable;
  logic [7:0][7:0]   chan_ram_address;
  logic [7:0][31:0]  chan_ram_write_data;
  logic [7:0][31:0]  chan_ram_read_data;

  logic              slot_valid;
  slot_t             slot;
  logic [23:0]       search_noise;
  logic              search_start;

  logic              proj_valid;
  slot_t             proj_slot;
  logic [255:0]      proj_g;
  logic              proj_idle;

  logic              col_chip_enable;
  logic              col_write_enable;
  logic [6:0]        col_address;
  logic [63:0]       col_write_data;
  logic [63:0]       col_read_data;
  logic              gram_valid;
  slot_t             gram_slot;
  gram_t             gram;
  logic              gram_idle;

  logic              fac_chip_enable;
  logic              fac_write_enable;
  logic [6:0]        fac_address;
  logic [63:0]       fac_write_data;
  logic [63:0]       fac_read_data;
  logic              tri_valid;
  slot_t             tri_slot;
  logic [30:0]       tri_d0;
  logic [30:0]       tri_d1;
  logic              tri_idle;

  logic              score_valid;
  logic signed [23:0] score;
  logic [8:0]        score_a_code;
  logic [8:0]        score_b_code;
  logic              scorer_idle;

  logic              rank_clear;
  rank_entry_t [3:0] rank_list;
  logic [2:0]        rank_count;
  logic              ranker_idle;

  logic              rpt_load;
  logic [63:0]       rpt_header;
  rank_entry_t [3:0] rpt_list;
  logic              rpt_full;
  logic              report_sent_event;
  logic [15:0]       report_count;

  logic              dp_idle;
  logic              busy;

  // resets
  csi_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (core_rst)
  );

  csi_reset_sync u_axil_reset (
    .clk       (axil_clk),
    .reset_n_in(axil_rst_n),
    .reset_out (axil_rst)
  );

  // registers
  csi_regs u_regs (
    .axil_clk         (axil_clk),
    .axil_rst         (axil_rst),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .engine_enable    (engine_enable),
    .cfg_valid        (cfg_valid),
    .cfg_committed    (cfg_committed),
    .busy             (busy),
    .pair_stored      (pair_stored),
    .report_pending   (rpt_full),
    .report_sent_event(report_sent_event),
    .chan_error_event (chan_error_event),
    .report_count     (report_count),
    .discard_count    (discard_count)
  );

  // channel store and its macros
  csi_chan_store u_chan_store (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .s_chan_tdata    (s_chan_tdata),
    .s_chan_tuser    (s_chan_tuser),
    .s_chan_tlast    (s_chan_tlast),
    .s_chan_tvalid   (s_chan_tvalid),
    .s_chan_tready   (s_chan_tready),
    .cfg_valid       (cfg_valid),
    .cfg_committed   (cfg_committed),
    .pair_ready      (pair_ready),
    .pair_cfg        (pair_cfg),
    .pow0            (pow0),
    .pow1            (pow1),
    .pair_release    (pair_release),
    .chan_rd_en      (chan_rd_en),
    .chan_rd_point   (chan_rd_point),
    .chan_rd_addr    (chan_rd_addr),
    .chan_rd_data    (chan_rd_data),
    .pair_stored     (pair_stored),
    .chan_error_event(chan_error_event),
    .discard_count   (discard_count),
    .ram_chip_enable (chan_ram_chip_enable),
    .ram_write_enable(chan_ram_write_enable),
    .ram_address     (chan_ram_address),
    .ram_write_data  (chan_ram_write_data),
    .ram_read_data   (chan_ram_read_data)
  );

  csi_sram_256x32 u_chan_ram_p0_a0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[0]),
    .write_enable(chan_ram_write_enable[0]),
    .address     (chan_ram_address[0]),
    .write_data  (chan_ram_write_data[0]),
    .read_data   (chan_ram_read_data[0])
  );

  csi_sram_256x32 u_chan_ram_p0_a1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[1]),
    .write_enable(chan_ram_write_enable[1]),
    .address     (chan_ram_address[1]),
    .write_data  (chan_ram_write_data[1]),
    .read_data   (chan_ram_read_data[1])
  );

  csi_sram_256x32 u_chan_ram_p0_a2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[2]),
    .write_enable(chan_ram_write_enable[2]),
    .address     (chan_ram_address[2]),
    .write_data  (chan_ram_write_data[2]),
    .read_data   (chan_ram_read_data[2])
  );

  csi_sram_256x32 u_chan_ram_p0_a3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[3]),
    .write_enable(chan_ram_write_enable[3]),
    .address     (chan_ram_address[3]),
    .write_data  (chan_ram_write_data[3]),
    .read_data   (chan_ram_read_data[3])
  );

  csi_sram_256x32 u_chan_ram_p1_a0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[4]),
    .write_enable(chan_ram_write_enable[4]),
    .address     (chan_ram_address[4]),
    .write_data  (chan_ram_write_data[4]),
    .read_data   (chan_ram_read_data[4])
  );

  csi_sram_256x32 u_chan_ram_p1_a1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[5]),
    .write_enable(chan_ram_write_enable[5]),
    .address     (chan_ram_address[5]),
    .write_data  (chan_ram_write_data[5]),
    .read_data   (chan_ram_read_data[5])
  );

  csi_sram_256x32 u_chan_ram_p1_a2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[6]),
    .write_enable(chan_ram_write_enable[6]),
    .address     (chan_ram_address[6]),
    .write_data  (chan_ram_write_data[6]),
    .read_data   (chan_ram_read_data[6])
  );

  csi_sram_256x32 u_chan_ram_p1_a3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (chan_ram_chip_enable[7]),
    .write_enable(chan_ram_write_enable[7]),
    .address     (chan_ram_address[7]),
    .write_data  (chan_ram_write_data[7]),
    .read_data   (chan_ram_read_data[7])
  );

  // projection
  csi_beam_proj u_beam_proj (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .chan_rd_en   (chan_rd_en),
    .chan_rd_point(chan_rd_point),
    .chan_rd_addr (chan_rd_addr),
    .chan_rd_data (chan_rd_data),
    .proj_valid   (proj_valid),
    .proj_slot    (proj_slot),
    .proj_g       (proj_g),
    .idle         (proj_idle)
  );

  // gram entries and the A-column macro
  csi_gram u_gram (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .search_noise    (search_noise),
    .proj_valid      (proj_valid),
    .proj_slot       (proj_slot),
    .proj_g          (proj_g),
    .col_chip_enable (col_chip_enable),
    .col_write_enable(col_write_enable),
    .col_address     (col_address),
    .col_write_data  (col_write_data),
    .col_read_data   (col_read_data),
    .gram_valid      (gram_valid),
    .gram_slot       (gram_slot),
    .gram            (gram),
    .idle            (gram_idle)
  );

  csi_sram_128x64 u_ablk_col_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (col_chip_enable),
    .write_enable(col_write_enable),
    .address     (col_address),
    .write_data  (col_write_data),
    .read_data   (col_read_data)
  );

  // triangular update and the A-factor macro
  csi_tri_update u_tri_update (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .gram_valid      (gram_valid),
    .gram_slot       (gram_slot),
    .gram            (gram),
    .fac_chip_enable (fac_chip_enable),
    .fac_write_enable(fac_write_enable),
    .fac_address     (fac_address),
    .fac_write_data  (fac_write_data),
    .fac_read_data   (fac_read_data),
    .tri_valid       (tri_valid),
    .tri_slot        (tri_slot),
    .tri_d0          (tri_d0),
    .tri_d1          (tri_d1),
    .idle            (tri_idle)
  );

  csi_sram_128x64 u_ablk_fac_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .chip_enable (fac_chip_enable),
    .write_enable(fac_write_enable),
    .address     (fac_address),
    .write_data  (fac_write_data),
    .read_data   (fac_read_data)
  );

  // scores and ranking
  csi_scorer u_scorer (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .search_noise(search_noise),
    .search_start(search_start),
    .tri_valid   (tri_valid),
    .tri_slot    (tri_slot),
    .tri_d0      (tri_d0),
    .tri_d1      (tri_d1),
    .score_valid (score_valid),
    .score       (score),
    .score_a_code(score_a_code),
    .score_b_code(score_b_code),
    .idle        (scorer_idle)
  );

  csi_ranker u_ranker (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .rank_clear  (rank_clear),
    .score_valid (score_valid),
    .score       (score),
    .score_a_code(score_a_code),
    .score_b_code(score_b_code),
    .rank_list   (rank_list),
    .rank_count  (rank_count),
    .idle        (ranker_idle)
  );

  // report stream
  csi_report_tx u_report_tx (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .rpt_load         (rpt_load),
    .rpt_header       (rpt_header),
    .rpt_list         (rpt_list),
    .rpt_full         (rpt_full),
    .m_rpt_tdata      (m_rpt_tdata),
    .m_rpt_tlast      (m_rpt_tlast),
    .m_rpt_tvalid     (m_rpt_tvalid),
    .m_rpt_tready     (m_rpt_tready),
    .report_sent_event(report_sent_event),
    .report_count     (report_count)
  );

  // search order
  assign dp_idle = proj_idle & gram_idle & tri_idle & scorer_idle & ranker_idle;

  csi_sequencer u_sequencer (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .engine_enable(engine_enable),
    .pair_ready   (pair_ready),
    .pair_cfg     (pair_cfg),
    .pow0         (pow0),
    .pow1         (pow1),
    .pair_release (pair_release),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .search_noise (search_noise),
    .search_start (search_start),
    .dp_idle      (dp_idle),
    .rank_clear   (rank_clear),
    .rank_list    (rank_list),
    .rank_count   (rank_count),
    .rpt_load     (rpt_load),
    .rpt_header   (rpt_header),
    .rpt_list     (rpt_list),
    .rpt_full     (rpt_full),
    .busy         (busy)
  );

  // scan chains are stitched in the layout
  assign scan_out = 16'h0000;

endmodule
