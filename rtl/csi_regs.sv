module csi_regs
  import csi_pkg::*;
(
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic        scan_en,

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

  output logic        engine_enable,
  output logic        cfg_valid,
  output pair_cfg_t   cfg_committed,

  input  logic        busy,
  input  logic        pair_stored,
  input  logic        report_pending,
  input  logic        report_sent_event,
  input  logic        chan_error_event,
  input  logic [15:0] report_count,
  input  logic [15:0] discard_count
);

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_COMMIT = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] WORD_NOISE_VAR = 6'h05;
  localparam logic [5:0] WORD_P0_CFG = 6'h06;
  localparam logic [5:0] WORD_P0_BEAMS = 6'h07;
  localparam logic [5:0] WORD_P1_CFG = 6'h08;
  localparam logic [5:0] WORD_P1_BEAMS = 6'h09;
  localparam logic [5:0] WORD_REPORT_COUNT = 6'h0A;
  localparam logic [5:0] WORD_DISCARD_COUNT = 6'h0B;

  localparam point_cfg_t POINT_RESET = '{ports8: 1'b1, rank_allow: 2'b11, beams: 16'hFFFF};

  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic        write_ready_q;
  logic        read_ready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        idle;
  logic        read_start;
  logic        write_start;
  logic [5:0]  write_word_q;
  logic [23:0] write_data_q;
  logic [2:0]  write_strobe_q;
  logic [5:0]  read_word_q;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        write_capture_clk;
  logic        read_capture_clk;
  logic        read_data_clk;

  logic        write_ctrl;
  logic        write_commit;
  logic        write_status;
  logic        write_irq_enable;
  logic        write_noise;
  logic        write_p0_cfg;
  logic        write_p0_beams;
  logic        write_p1_cfg;
  logic        write_p1_beams;
  logic        commit;

  logic        enable_q;
  logic [1:0]  irq_enable_q;
  logic        sent_q;
  logic        error_q;
  logic        irq_q;
  logic        config_valid_q;
  logic [2:0][7:0] noise_q;
  logic [1:0][7:0] p0_beams_q;
  logic [1:0][7:0] p1_beams_q;
  logic [2:0]  p0_cfg_q;
  logic [2:0]  p1_cfg_q;
  pair_cfg_t   staging;
  pair_cfg_t   committed_q;
  logic        committed_clk;
  logic        p0_cfg_clk;
  logic        p1_cfg_clk;

  // pin capture
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // one transaction at a time, read first
  assign idle = ~(write_ready_q | read_ready_q | bvalid_q | rvalid_q);
  assign read_start = idle & arvalid_q;
  assign write_start = idle & ~arvalid_q & awvalid_q & wvalid_q;

  // Ready is raised only after valid was seen high, so the transfer is certain at the next
  // edge; bready and rready must end a response on the edge that takes it, so they reach
  // the valid registers through one gate.
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= write_start;
      read_ready_q <= read_start;
      bvalid_q <= write_ready_q | (bvalid_q & ~s_axil_bready);
      rvalid_q <= read_ready_q | (rvalid_q & ~s_axil_rready);
    end
  end

  // request capture, while the request is stable before its ready
  csi_clock_gate u_write_capture_gate (
    .clk        (axil_clk),
    .enable     (write_start | axil_rst),
    .test_enable(scan_en),
    .gated_clk  (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_word_q <= s_axil_awaddr[7:2];
    write_data_q <= s_axil_wdata[23:0];
    write_strobe_q <= s_axil_wstrb[2:0];
  end

  csi_clock_gate u_read_capture_gate (
    .clk        (axil_clk),
    .enable     (read_start | axil_rst),
    .test_enable(scan_en),
    .gated_clk  (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_word_q <= s_axil_araddr[7:2];
  end

  // write decode, applied on the edge that takes the write
  assign write_ctrl = write_ready_q & (write_word_q == WORD_CTRL) & write_strobe_q[0];
  assign write_commit = write_ready_q & (write_word_q == WORD_COMMIT) & write_strobe_q[0];
  assign write_status = write_ready_q & (write_word_q == WORD_STATUS) & write_strobe_q[0];
  assign write_irq_enable = write_ready_q & (write_word_q == WORD_IRQ_ENABLE) & write_strobe_q[0];
  assign write_noise = write_ready_q & (write_word_q == WORD_NOISE_VAR);
  assign write_p0_cfg = write_ready_q & (write_word_q == WORD_P0_CFG) & write_strobe_q[0];
  assign write_p0_beams = write_ready_q & (write_word_q == WORD_P0_BEAMS);
  assign write_p1_cfg = write_ready_q & (write_word_q == WORD_P1_CFG) & write_strobe_q[0];
  assign write_p1_beams = write_ready_q & (write_word_q == WORD_P1_BEAMS);
  assign commit = write_commit & write_data_q[0];

  // control and status
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      enable_q <= 1'b0;
      irq_enable_q <= 2'b00;
      sent_q <= 1'b0;
      error_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable_q <= write_data_q[0];
      end
      if (write_irq_enable) begin
        irq_enable_q <= write_data_q[1:0];
      end
      sent_q <= report_sent_event | (sent_q & ~(write_status & write_data_q[0]));
      error_q <= chan_error_event | (error_q & ~(write_status & write_data_q[1]));
      irq_q <= |({error_q, sent_q} & irq_enable_q);
    end
  end

  // staging registers, one gate per written byte
  for (genvar index = 0; index < 3; index++) begin : gen_noise_byte
    logic byte_clk;
    logic [7:0] byte_q;

    csi_clock_gate u_gate (
      .clk        (axil_clk),
      .enable     ((write_noise & write_strobe_q[index]) | axil_rst),
      .test_enable(scan_en),
      .gated_clk  (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (axil_rst) begin
        byte_q <= 8'h00;
      end else begin
        byte_q <= write_data_q[8*index+:8];
      end
    end

    assign noise_q[index] = byte_q;
  end

  for (genvar index = 0; index < 2; index++) begin : gen_beams_byte
    logic p0_clk;
    logic p1_clk;
    logic [7:0] p0_q;
    logic [7:0] p1_q;

    csi_clock_gate u_p0_gate (
      .clk        (axil_clk),
      .enable     ((write_p0_beams & write_strobe_q[index]) | axil_rst),
      .test_enable(scan_en),
      .gated_clk  (p0_clk)
    );

    csi_clock_gate u_p1_gate (
      .clk        (axil_clk),
      .enable     ((write_p1_beams & write_strobe_q[index]) | axil_rst),
      .test_enable(scan_en),
      .gated_clk  (p1_clk)
    );

    always_ff @(posedge p0_clk) begin
      if (axil_rst) begin
        p0_q <= 8'hFF;
      end else begin
        p0_q <= write_data_q[8*index+:8];
      end
    end

    always_ff @(posedge p1_clk) begin
      if (axil_rst) begin
        p1_q <= 8'hFF;
      end else begin
        p1_q <= write_data_q[8*index+:8];
      end
    end

    assign p0_beams_q[index] = p0_q;
    assign p1_beams_q[index] = p1_q;
  end

  csi_clock_gate u_p0_cfg_gate (
    .clk        (axil_clk),
    .enable     (write_p0_cfg | axil_rst),
    .test_enable(scan_en),
    .gated_clk  (p0_cfg_clk)
  );

  always_ff @(posedge p0_cfg_clk) begin
    if (axil_rst) begin
      p0_cfg_q <= 3'b111;
    end else begin
      p0_cfg_q <= write_data_q[2:0];
    end
  end

  csi_clock_gate u_p1_cfg_gate (
    .clk        (axil_clk),
    .enable     (write_p1_cfg | axil_rst),
    .test_enable(scan_en),
    .gated_clk  (p1_cfg_clk)
  );

  always_ff @(posedge p1_cfg_clk) begin
    if (axil_rst) begin
      p1_cfg_q <= 3'b111;
    end else begin
      p1_cfg_q <= write_data_q[2:0];
    end
  end

  assign staging.noise_var = noise_q;
  assign staging.point0.ports8 = p0_cfg_q[0];
  assign staging.point0.rank_allow = p0_cfg_q[2:1];
  assign staging.point0.beams = p0_beams_q;
  assign staging.point1.ports8 = p1_cfg_q[0];
  assign staging.point1.rank_allow = p1_cfg_q[2:1];
  assign staging.point1.beams = p1_beams_q;

  // committed configuration, kept through a core reset
  csi_clock_gate u_committed_gate (
    .clk        (axil_clk),
    .enable     (commit | axil_rst),
    .test_enable(scan_en),
    .gated_clk  (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (axil_rst) begin
      committed_q <= '{noise_var: 24'h000000, point1: POINT_RESET, point0: POINT_RESET};
      config_valid_q <= 1'b0;
    end else begin
      committed_q <= staging;
      config_valid_q <= 1'b1;
    end
  end

  // read data
  always_comb begin
    read_value = 32'h0000_0000;
    case (read_word_q)
      WORD_ID: read_value = BLOCK_ID;
      WORD_CTRL: read_value[0] = enable_q;
      WORD_COMMIT: read_value[0] = config_valid_q;
      WORD_STATUS: read_value[10:0] = {report_pending, pair_stored, busy, 6'b000000, error_q, sent_q};
      WORD_IRQ_ENABLE: read_value[1:0] = irq_enable_q;
      WORD_NOISE_VAR: read_value[23:0] = noise_q;
      WORD_P0_CFG: read_value[2:0] = p0_cfg_q;
      WORD_P0_BEAMS: read_value[15:0] = p0_beams_q;
      WORD_P1_CFG: read_value[2:0] = p1_cfg_q;
      WORD_P1_BEAMS: read_value[15:0] = p1_beams_q;
      WORD_REPORT_COUNT: read_value[15:0] = report_count;
      WORD_DISCARD_COUNT: read_value[15:0] = discard_count;
      default: read_value = 32'h0000_0000;
    endcase
  end

  csi_clock_gate u_read_data_gate (
    .clk        (axil_clk),
    .enable     (read_ready_q | axil_rst),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_q <= read_value;
  end

  // ports
  assign s_axil_awready = write_ready_q & ~axil_rst;
  assign s_axil_wready = write_ready_q & ~axil_rst;
  assign s_axil_bvalid = bvalid_q & ~axil_rst;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = read_ready_q & ~axil_rst;
  assign s_axil_rvalid = rvalid_q & ~axil_rst;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rdata = read_data_q;
  assign irq = irq_q;

  assign engine_enable = enable_q;
  assign cfg_valid = config_valid_q;
  assign cfg_committed = committed_q;

endmodule
