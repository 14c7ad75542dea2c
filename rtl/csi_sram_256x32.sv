module csi_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        macro_enable;
  logic        macro_clk;
  logic [31:0] macro_data;
  logic        read_pending;
  logic        read_clk;

  // the macro is disabled during scan shift
  assign macro_enable = chip_enable & ~scan_en;

  csi_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

  // read register
  always_ff @(posedge clk) begin
    read_pending <= macro_enable & ~write_enable;
  end

  csi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
