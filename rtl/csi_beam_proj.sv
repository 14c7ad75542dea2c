module csi_beam_proj
  import csi_pkg::*;
  import csi_tables_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         slot_valid,
  input  slot_t        slot,
  output logic         chan_rd_en,
  output logic         chan_rd_point,
  output logic [7:0]   chan_rd_addr,
  input  logic [95:0]  chan_rd_data,
  output logic         proj_valid,
  output slot_t        proj_slot,
  output logic [255:0] proj_g,
  output logic         idle
);

  logic        hold_clk;
  slot_t       slot_hold;

  logic        request_clk;
  logic        request_active;
  logic [3:0]  request_step;
  logic        request_more;
  logic        request_end;

  logic        stage_clk;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_stage3;
  logic [2:0]  port_delayed;
  logic [2:0]  weight_port;

  logic        copy_clk;
  logic        weight_ports8;
  logic        weight_rank2;
  logic [3:0]  weight_beam0;
  logic [3:0]  weight_beam1;
  logic [1:0]  weight_cophase;

  logic        layer1_select;
  logic [1:0]  element;
  logic        polarization;
  logic [3:0]  beam;
  logic [3:0]  beam_phase;
  logic [1:0]  cophase_step;
  logic [3:0]  cophase_phase;
  logic [3:0]  exponent;
  logic signed [9:0] weight_re;
  logic signed [9:0] weight_im;
  logic        sample_strobe;
  logic        weight_strobe;
  logic        weight_first;

  logic        tail_clk;
  logic        tail_active;
  logic [2:0]  tail_step;
  logic        output_clk;

  // slot register
  csi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (slot_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    slot_hold <= slot;
  end

  // port reads, one every second cycle, none above the point's port count
  assign request_end = request_active & (request_step == 4'd15);
  assign request_more = request_active & request_step[0] & (slot_hold.ports8 ? request_step[3:1] != 3'd7 : request_step[3:1] < 3'd3);

  csi_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (slot_valid | request_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_rst) begin
      request_active <= 1'b0;
      request_step <= 4'd0;
      chan_rd_en <= 1'b0;
    end else begin
      request_active <= slot_valid | (request_active & ~request_end);
      request_step <= slot_valid ? 4'd0 : request_step + 4'd1;
      chan_rd_en <= slot_valid | request_more;
    end
  end

  always_ff @(posedge request_clk) begin
    if (slot_valid) begin
      chan_rd_point <= slot.point;
      chan_rd_addr <= {slot.subband, 3'd0};
    end else if (request_more) begin
      chan_rd_addr[2:0] <= chan_rd_addr[2:0] + 3'd1;
    end
  end

  // read data arrive three cycles after the request
  csi_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (chan_rd_en | read_stage1 | read_stage2 | read_stage3 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (core_rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
    end else begin
      read_stage1 <= chan_rd_en;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (read_stage1) begin
      port_delayed <= chan_rd_addr[2:0];
    end
    if (read_stage2) begin
      weight_port <= port_delayed;
    end
  end

  // codebook fields of the slot whose weights are in use
  csi_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((request_active & (request_step == 4'd2)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    weight_ports8 <= slot_hold.ports8;
    weight_rank2 <= slot_hold.rank2;
    weight_beam0 <= slot_hold.beam0;
    weight_beam1 <= slot_hold.beam1;
    weight_cophase <= slot_hold.cophase;
  end

  // weight exponent of the port and layer in use
  assign layer1_select = weight_rank2 & ~read_stage3;
  assign element = weight_ports8 ? weight_port[1:0] : {weight_port[0], 1'b0};
  assign polarization = weight_ports8 ? weight_port[2] : weight_port[1];
  assign beam = layer1_select ? weight_beam1 : weight_beam0;
  assign beam_phase = (element[0] ? beam : 4'd0) + (element[1] ? {beam[2:0], 1'b0} : 4'd0);
  assign cophase_step = weight_cophase + {layer1_select, 1'b0};
  assign cophase_phase = polarization ? {cophase_step, 2'b00} : 4'd0;
  assign exponent = beam_phase + cophase_phase;
  assign weight_re = phase_re(exponent);
  assign weight_im = phase_im(exponent);

  // lane strobes, with no layer-1 load at rank 1
  assign sample_strobe = read_stage2;
  assign weight_strobe = read_stage2 | (read_stage3 & weight_rank2);
  assign weight_first = port_delayed == 3'd0;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_lane
    csi_cmac_lane u_lane (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .sample_strobe (sample_strobe),
      .weight_strobe (weight_strobe),
      .weight_layer  (read_stage3),
      .weight_first  (weight_first),
      .sample        (chan_rd_data[24 * antenna +: 24]),
      .weight_re     (weight_re),
      .weight_im     (weight_im),
      .layer0        (proj_g[32 * antenna +: 32]),
      .layer1        (proj_g[128 + 32 * antenna +: 32])
    );
  end

  // result, 21 cycles after the first read request
  csi_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (request_end | tail_active | core_rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (core_rst) begin
      tail_active <= 1'b0;
      tail_step <= 3'd0;
      proj_valid <= 1'b0;
    end else begin
      tail_active <= request_end | (tail_active & (tail_step != 3'd5));
      tail_step <= request_end ? 3'd0 : tail_step + 3'd1;
      proj_valid <= tail_active & (tail_step == 3'd4);
    end
  end

  csi_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (request_end | core_rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    proj_slot <= slot_hold;
  end

  assign idle = ~(request_active | tail_active);

endmodule
