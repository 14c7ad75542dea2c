module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [31:0] wd_in,
  input clk,
  input ce_in
);

  reg [31:0] memory [0:255];

  // a read during a write returns the old word, and an edge without chip enable leaves the data undefined
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
