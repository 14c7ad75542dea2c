module csi_rsqrt
  import csi_tables_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [30:0] in_value,
  output logic        out_valid,
  output logic [15:0] out_mantissa,
  output logic [3:0]  out_shift
);

  typedef logic [63:0][15:0] table_t;

  function automatic table_t seed_table();
    for (int index = 0; index < 64; index++) begin
      seed_table[index] = rsqrt_seed(6'(index));
    end
  endfunction

  function automatic table_t square_table();
    logic [31:0] square;
    for (int index = 0; index < 64; index++) begin
      square = 32'(rsqrt_seed(6'(index))) * 32'(rsqrt_seed(6'(index)));
      square_table[index] = 16'((square + 32'd16384) >> 15);
    end
  endfunction

  localparam table_t SEED = seed_table();
  localparam table_t SEED_SQUARE = square_table();

  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  assign out_valid = valid[4];

  logic [4:0] stage_enable;
  logic [4:0] stage_clk;

  assign stage_enable = {valid[3:0], in_valid};

  for (genvar stage = 0; stage < 5; stage++) begin : g_gate
    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // normalize and look up the seed
  logic [4:0]  lead;
  logic [16:0] normalized;
  logic [5:0]  index;

  always_comb begin
    lead = '0;
    for (int position = 0; position < 31; position++) begin
      if (in_value[position]) begin
        lead = 5'(position);
      end
    end
  end

  // bits 31:15 of the Q2.30 mantissa
  assign normalized = 17'(({1'b0, in_value} << {4'd15 - lead[4:1], 1'b0}) >> 15);
  assign index = lead[0] ? {1'b1, normalized[15:11]} : {1'b0, normalized[14:10]};

  // M16 = min(rnd(M, 16), 65535) is mantissa_1 + round_up_1
  logic [15:0] seed_1;
  logic [15:0] square_1;
  logic [15:0] mantissa_1;
  logic        round_up_1;
  logic [3:0]  shift_1;

  always_ff @(posedge stage_clk[0]) begin
    if (in_valid) begin
      seed_1 <= SEED[index];
      square_1 <= SEED_SQUARE[index];
      mantissa_1 <= normalized[16:1];
      round_up_1 <= normalized[0] & ~&normalized[16:1];
      shift_1 <= lead[4:1];
    end
  end

  // mantissa times squared seed, partial products
  logic [22:0] partial_low_2;
  logic [22:0] partial_high_2;
  logic [15:0] seed_2;
  logic [3:0]  shift_2;

  always_ff @(posedge stage_clk[1]) begin
    if (valid[0]) begin
      partial_low_2 <= 23'(square_1) * 23'(mantissa_1[7:0]) + (round_up_1 ? 23'(square_1) : 23'd0);
      partial_high_2 <= 23'(square_1) * 23'(mantissa_1[15:8]);
      seed_2 <= seed_1;
      shift_2 <= shift_1;
    end
  end

  // newton correction
  // C = 3 * 2^16 - B lies within 1013 of 2^17 for every mantissa, so only D = C - 2^17 is kept
  logic [30:0]        scaled_3;
  logic signed [10:0] correction_3;
  logic [15:0]        seed_3;
  logic [3:0]         shift_3;

  assign scaled_3 = 31'(partial_low_2) + (31'(partial_high_2) << 8) + 31'd4096;

  always_ff @(posedge stage_clk[2]) begin
    if (valid[1]) begin
      correction_3 <= 11'(18'sd65536 - $signed({1'b0, 18'(scaled_3 >> 13)}));
      seed_3 <= seed_2;
      shift_3 <= shift_2;
    end
  end

  logic signed [26:0] product_4;
  logic [15:0]        seed_4;
  logic [3:0]         shift_4;

  always_ff @(posedge stage_clk[3]) begin
    if (valid[2]) begin
      product_4 <= $signed({1'b0, seed_3}) * correction_3;
      seed_4 <= seed_3;
      shift_4 <= shift_3;
    end
  end

  // y = T + rnd(T * D, 17); y stays below 2^15, so the clamp at 65535 is never reached
  logic [15:0] rounded_5;

  assign rounded_5 = 16'((product_4 + 27'sd65536) >>> 17);

  always_ff @(posedge stage_clk[4]) begin
    if (valid[3]) begin
      out_mantissa <= seed_4 + rounded_5;
      out_shift <= shift_4;
    end
  end

endmodule
