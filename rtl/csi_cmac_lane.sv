module csi_cmac_lane (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              sample_strobe,
  input  logic              weight_strobe,
  input  logic              weight_layer,
  input  logic              weight_first,
  input  logic [23:0]       sample,
  input  logic signed [9:0] weight_re,
  input  logic signed [9:0] weight_im,
  output logic [31:0]       layer0,
  output logic [31:0]       layer1
);

  // the first product of a sum is added to 256, the rounding constant of rnd(x, 9)
  localparam logic signed [24:0] ROUNDING = 25'sd256;

  logic control_clk;
  logic sample_load;
  logic weight_load;
  logic weight_load_layer;
  logic weight_load_first;
  logic product_load;
  logic product_layer;
  logic product_first;
  logic accumulate0;
  logic accumulate1;
  logic accumulate_first;

  logic               sample_clk;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic               weight_clk;
  logic signed [9:0]  operand_re;
  logic signed [9:0]  operand_im;

  logic               product_clk;
  logic signed [21:0] product_rr;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_ri;
  logic signed [21:0] product_ir;
  logic signed [24:0] term_re;
  logic signed [24:0] term_im;

  logic               sum0_clk;
  logic               sum1_clk;
  logic signed [24:0] sum0_re;
  logic signed [24:0] sum0_im;
  logic signed [24:0] sum1_re;
  logic signed [24:0] sum1_im;

  // enables, registered one cycle ahead of the registers that they open
  csi_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (sample_strobe | weight_strobe | sample_load | weight_load | product_load | accumulate0 | accumulate1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      sample_load <= 1'b0;
      weight_load <= 1'b0;
      weight_load_layer <= 1'b0;
      weight_load_first <= 1'b0;
      product_load <= 1'b0;
      product_layer <= 1'b0;
      product_first <= 1'b0;
      accumulate0 <= 1'b0;
      accumulate1 <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      sample_load <= sample_strobe;
      weight_load <= weight_strobe;
      weight_load_layer <= weight_layer;
      weight_load_first <= weight_first;
      product_load <= weight_load;
      product_layer <= weight_load_layer;
      product_first <= weight_load_first;
      accumulate0 <= product_load & ~product_layer;
      accumulate1 <= product_load & product_layer;
      accumulate_first <= product_first;
    end
  end

  // operands
  csi_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_re <= sample[23:12];
    sample_im <= sample[11:0];
  end

  csi_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    operand_re <= weight_re;
    operand_im <= weight_im;
  end

  // real products of the complex product
  csi_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_rr <= 22'(sample_re) * 22'(operand_re);
    product_ii <= 22'(sample_im) * 22'(operand_im);
    product_ri <= 22'(sample_re) * 22'(operand_im);
    product_ir <= 22'(sample_im) * 22'(operand_re);
  end

  // sums of both layers
  csi_clock_gate u_sum0_gate (
    .clk         (clk),
    .enable      (accumulate0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (sum0_clk)
  );

  csi_clock_gate u_sum1_gate (
    .clk         (clk),
    .enable      (accumulate1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (sum1_clk)
  );

  assign term_re = 25'(product_rr) - 25'(product_ii);
  assign term_im = 25'(product_ri) + 25'(product_ir);

  always_ff @(posedge sum0_clk) begin
    sum0_re <= (accumulate_first ? ROUNDING : sum0_re) + term_re;
    sum0_im <= (accumulate_first ? ROUNDING : sum0_im) + term_im;
  end

  always_ff @(posedge sum1_clk) begin
    sum1_re <= (accumulate_first ? ROUNDING : sum1_re) + term_re;
    sum1_im <= (accumulate_first ? ROUNDING : sum1_im) + term_im;
  end

  // eight products of at most 2048 x 502 x 2 stay below 2^24 in magnitude, so bits 24:9
  // hold the rounded value and never need saturation
  assign layer0 = {sum0_re[24:9], sum0_im[24:9]};
  assign layer1 = {sum1_re[24:9], sum1_im[24:9]};

endmodule
