module csi_log2
  import csi_tables_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [30:0]        in_value,
  output logic               out_valid,
  output logic signed [15:0] out_value
);

  logic [1:0] valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], in_valid};
    end
  end

  assign out_valid = valid[1];

  logic [1:0] stage_enable;
  logic [1:0] stage_clk;

  assign stage_enable = {valid[0], in_valid};

  for (genvar stage = 0; stage < 2; stage++) begin : g_gate
    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // leading one
  logic [4:0] lead;

  always_comb begin
    lead = '0;
    for (int position = 0; position < 31; position++) begin
      if (in_value[position]) begin
        lead = 5'(position);
      end
    end
  end

  logic [30:0] value_1;
  logic [4:0]  lead_1;

  always_ff @(posedge stage_clk[0]) begin
    if (in_valid) begin
      value_1 <= in_value;
      lead_1 <= lead;
    end
  end

  // five bits below the leading one, then the table
  // the table entries stay below 256, so the sum 256 * (e - 20) + LG[f] is a concatenation
  logic [4:0] fraction;
  logic [7:0] exponent;

  assign fraction = 5'({value_1, 5'b00000} >> lead_1);
  assign exponent = 8'(lead_1) - 8'd20;

  always_ff @(posedge stage_clk[1]) begin
    if (valid[0]) begin
      out_value <= {exponent, log2_fraction(fraction)};
    end
  end

endmodule
