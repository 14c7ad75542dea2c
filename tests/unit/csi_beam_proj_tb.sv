module csi_beam_proj_tb;

  import csi_pkg::*;

  localparam int VECTORS = 600;

  logic         clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         slot_valid = 1'b0;
  slot_t        slot = '0;
  logic         chan_rd_en;
  logic         chan_rd_point;
  logic [7:0]   chan_rd_addr;
  logic [95:0]  chan_rd_data = '0;
  logic         proj_valid;
  slot_t        proj_slot;
  logic [255:0] proj_g;
  logic         idle;

  logic [1071:0] vectors [0:VECTORS - 1];
  logic [95:0]   channel [2][256];

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int results = 0;

  // expectations keyed by the rising edge at which they are sampled
  logic [8:0] expected_request [int];
  int         expected_result [int];
  logic       expected_busy [int];
  logic       expected_weight_load [int];
  logic       expected_sample_load [int];
  logic       expected_layer1_sum [int];

  // read pipeline of the channel model
  logic        request_seen = 1'b0;
  logic        request_delayed = 1'b0;
  logic [95:0] data_seen;
  logic [95:0] data_delayed;
  logic [255:0] last_g = '0;

  csi_beam_proj u_proj (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot          (slot),
    .chan_rd_en    (chan_rd_en),
    .chan_rd_point (chan_rd_point),
    .chan_rd_addr  (chan_rd_addr),
    .chan_rd_data  (chan_rd_data),
    .proj_valid    (proj_valid),
    .proj_slot     (proj_slot),
    .proj_g        (proj_g),
    .idle          (idle)
  );

  always #5 clk = ~clk;

  task automatic check(input string what, input logic [255:0] got, input logic [255:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h (edge %0d)", what, got, expected, cycle);
    end
  endtask

  // channel model: data of a request made in cycle t appear in cycle t + 3
  always @(posedge clk) begin
    if (request_delayed) begin
      chan_rd_data <= data_delayed;
    end
    request_delayed <= request_seen;
    data_delayed <= data_seen;
    request_seen <= chan_rd_en;
    data_seen <= channel[chan_rd_point][chan_rd_addr];
  end

  // every output checked at every edge against the schedule of the issued slots
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_rst) begin
      check("read request", {247'd0, chan_rd_en}, {247'd0, expected_request.exists(cycle)});
      if (chan_rd_en & expected_request.exists(cycle)) begin
        check("read point and address", {246'd0, chan_rd_point, chan_rd_addr}, {247'd0, expected_request[cycle]});
      end
      check("result valid", {255'd0, proj_valid}, {255'd0, expected_result.exists(cycle)});
      if (proj_valid & expected_result.exists(cycle)) begin
        logic [1071:0] vector;
        slot_t expected_slot;
        vector = vectors[expected_result[cycle]];
        expected_slot = vector[1063:1024];
        check("result slot", 256'(proj_slot), 256'(expected_slot));
        check("layer 0", {128'd0, proj_g[127:0]}, {128'd0, vector[127:0]});
        if (expected_slot.rank2) begin
          check("layer 1", {128'd0, proj_g[255:128]}, {128'd0, vector[255:128]});
        end else begin
          check("layer 1 sums held at rank 1", {128'd0, proj_g[255:128]}, {128'd0, last_g[255:128]});
        end
        last_g = proj_g;
        results++;
      end
      check("idle", {255'd0, idle}, {255'd0, !expected_busy.exists(cycle)});
      for (int lane = 0; lane < 4; lane++) begin
        check("weight loads", {255'd0, lane_weight_load(lane)}, {255'd0, expected_weight_load.exists(cycle)});
        check("sample loads", {255'd0, lane_sample_load(lane)}, {255'd0, expected_sample_load.exists(cycle)});
        check("layer 1 sums", {255'd0, lane_layer1_sum(lane)}, {255'd0, expected_layer1_sum.exists(cycle)});
      end
    end
  end

  function automatic logic lane_weight_load(input int lane);
    case (lane)
      0: return u_proj.g_lane[0].u_lane.weight_load;
      1: return u_proj.g_lane[1].u_lane.weight_load;
      2: return u_proj.g_lane[2].u_lane.weight_load;
      default: return u_proj.g_lane[3].u_lane.weight_load;
    endcase
  endfunction

  function automatic logic lane_sample_load(input int lane);
    case (lane)
      0: return u_proj.g_lane[0].u_lane.sample_load;
      1: return u_proj.g_lane[1].u_lane.sample_load;
      2: return u_proj.g_lane[2].u_lane.sample_load;
      default: return u_proj.g_lane[3].u_lane.sample_load;
    endcase
  endfunction

  function automatic logic lane_layer1_sum(input int lane);
    case (lane)
      0: return u_proj.g_lane[0].u_lane.accumulate1;
      1: return u_proj.g_lane[1].u_lane.accumulate1;
      2: return u_proj.g_lane[2].u_lane.accumulate1;
      default: return u_proj.g_lane[3].u_lane.accumulate1;
    endcase
  endfunction

  // the slot's first read request is in the cycle after the token (edge base); each schedule
  // entry is keyed by the edge that samples it
  task automatic issue(input int index);
    logic [1071:0] vector;
    slot_t token;
    int base;
    int ports;
    vector = vectors[index];
    token = vector[1063:1024];
    ports = token.ports8 ? 8 : 4;
    for (int port = 0; port < 8; port++) begin
      channel[token.point][{token.subband, 3'(port)}] = vector[256 + 96 * port +: 96];
    end
    slot_valid = 1'b1;
    slot = token;
    @(posedge clk);
    #1;
    slot_valid = 1'b0;
    slot = slot_t'({$urandom(), $urandom()});
    base = cycle;
    for (int port = 0; port < ports; port++) begin
      expected_request[base + 2 * port + 1] = {token.subband, 3'(port)} | {token.point, 8'd0};
      expected_sample_load[base + 2 * port + 4] = 1'b1;
      expected_weight_load[base + 2 * port + 4] = 1'b1;
      if (token.rank2) begin
        expected_weight_load[base + 2 * port + 5] = 1'b1;
        expected_layer1_sum[base + 2 * port + 7] = 1'b1;
      end
    end
    expected_result[base + 22] = index;
    for (int offset = 1; offset <= 22; offset++) begin
      expected_busy[base + offset] = 1'b1;
    end
  endtask

  initial begin
    int gap;
    $readmemh("proj_vectors.hex", vectors);
    repeat (4) @(posedge clk);
    #1;
    core_rst = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    last_g = proj_g;
    for (int index = 0; index < VECTORS; index++) begin
      gap = int'(vectors[index][1071:1064]);
      issue(index);
      repeat (gap - 1) @(posedge clk);
      #1;
    end
    repeat (30) @(posedge clk);
    #1;
    check("every result seen", 256'(results), 256'(VECTORS));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "csi_beam_proj_tb failed");
    end
    $finish;
  end

endmodule
