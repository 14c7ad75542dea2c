module csi_scorer
  import csi_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic [23:0]        search_noise,
  input  logic               search_start,
  input  logic               tri_valid,
  input  slot_t              tri_slot,
  input  logic [30:0]        tri_d0,
  input  logic [30:0]        tri_d1,
  output logic               score_valid,
  output logic signed [23:0] score,
  output logic [8:0]         score_a_code,
  output logic [8:0]         score_b_code,
  output logic               idle
);

  // stage valids; the slot fields stay in their register for the whole pipeline, because slots
  // come at least 16 cycles apart
  logic [4:1] valid;
  logic [2:1] noise_pending;
  logic       score_load;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
      noise_pending <= '0;
      score_valid <= 1'b0;
    end else begin
      valid <= {valid[3:1], tri_valid};
      noise_pending <= {noise_pending[1], search_start};
      score_valid <= score_load;
    end
  end

  assign idle = ~|{valid, noise_pending, score_valid};

  // log2 of both squared diagonals; instance 0 also takes sigma_e^2 at the start of a search,
  // when no slot is in flight
  logic [23:0]        noise;
  logic signed [15:0] log_0;
  logic signed [15:0] log_1;

  assign noise = search_noise == 24'd0 ? 24'd1 : search_noise;

  csi_log2 u_log2_0 (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .in_valid  (tri_valid | search_start),
    .in_value  (search_start ? 31'(noise) : tri_d0),
    .out_valid (),
    .out_value (log_0)
  );

  csi_log2 u_log2_1 (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .in_valid  (tri_valid & tri_slot.rank2),
    .in_value  (tri_d1),
    .out_valid (),
    .out_value (log_1)
  );

  // log2 of sigma_e^2 for the search
  logic signed [15:0] noise_log;
  logic               noise_clk;

  csi_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_pending[2] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (noise_pending[2]) begin
      noise_log <= log_0;
    end
  end

  // slot fields for the terms and the score
  logic       pass_b;
  logic       rank2;
  logic       first;
  logic       last;
  logic [2:0] shift;
  logic [8:0] a_code;
  logic [8:0] b_code;
  logic       slot_clk;

  csi_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (tri_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (tri_valid) begin
      pass_b <= tri_slot.pass_b;
      rank2 <= tri_slot.rank2;
      first <= tri_slot.first;
      last <= tri_slot.last;
      shift <= reg_shift(tri_slot.ports8, tri_slot.rank2);
      a_code <= tri_slot.a_code;
      b_code <= tri_slot.b_code;
    end
  end

  // sum of the slot's terms, each log2q(d2) - log2q(sigma_e^2) - 256 * s
  logic signed [16:0] offset;
  logic signed [16:0] terms;
  logic               terms_clk;

  assign offset = 17'(noise_log) + 17'({shift, 8'd0});

  csi_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (valid[2] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    if (valid[2]) begin
      if (rank2) begin
        terms <= 17'(log_0) + 17'(log_1) - (offset <<< 1);
      end else begin
        terms <= 17'(log_0) - offset;
      end
    end
  end

  // A and B sums over the subbands
  logic signed [23:0] a_sum;
  logic signed [23:0] b_sum;
  logic               a_sum_clk;
  logic               b_sum_clk;

  csi_clock_gate u_a_sum_gate (
    .clk         (clk),
    .enable      ((valid[3] & ~pass_b) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (a_sum_clk)
  );

  csi_clock_gate u_b_sum_gate (
    .clk         (clk),
    .enable      ((valid[3] & pass_b) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (b_sum_clk)
  );

  always_ff @(posedge a_sum_clk) begin
    if (valid[3] & ~pass_b) begin
      a_sum <= (first ? 24'sd0 : a_sum) + 24'(terms);
    end
  end

  always_ff @(posedge b_sum_clk) begin
    if (valid[3] & pass_b) begin
      b_sum <= (first ? 24'sd0 : b_sum) + 24'(terms);
    end
  end

  // joint score after the last subband of a B pass
  logic signed [24:0] joint;
  logic               score_clk;

  assign score_load = valid[4] & pass_b & last;
  assign joint = 25'(a_sum) + 25'(b_sum);

  csi_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    if (score_load) begin
      if (joint > 25'sd8388607) begin
        score <= 24'sd8388607;
      end else if (joint < -25'sd8388608) begin
        score <= -24'sd8388608;
      end else begin
        score <= joint[23:0];
      end
      score_a_code <= a_code;
      score_b_code <= b_code;
    end
  end

endmodule
