module csi_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic reset_sampled;

  always_ff @(posedge clk) begin
    reset_sampled <= ~reset_n_in;
    reset_out <= reset_sampled;
  end

endmodule
