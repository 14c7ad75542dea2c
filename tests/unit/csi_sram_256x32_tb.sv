module csi_sram_256x32_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        narrow_enable = 1'b0;
  logic        narrow_write = 1'b0;
  logic [7:0]  narrow_address = 8'd0;
  logic [31:0] narrow_write_data = 32'd0;
  logic [31:0] narrow_read_data;
  logic        wide_enable = 1'b0;
  logic        wide_write = 1'b0;
  logic [6:0]  wide_address = 7'd0;
  logic [63:0] wide_write_data = 64'd0;
  logic [63:0] wide_read_data;

  int passed = 0;
  int failed = 0;
  int narrow_macro_edges = 0;
  int wide_macro_edges = 0;
  logic [31:0] narrow_expected [0:255];
  logic [63:0] wide_expected [0:127];

  csi_sram_256x32 u_narrow (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (narrow_enable),
    .write_enable (narrow_write),
    .address      (narrow_address),
    .write_data   (narrow_write_data),
    .read_data    (narrow_read_data)
  );

  csi_sram_128x64 u_wide (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (wide_enable),
    .write_enable (wide_write),
    .address      (wide_address),
    .write_data   (wide_write_data),
    .read_data    (wide_read_data)
  );

  always #5 clk = ~clk;

  always @(posedge u_narrow.u_macro.clk) begin
    narrow_macro_edges <= narrow_macro_edges + 1;
  end

  always @(posedge u_wide.u_macro.clk) begin
    wide_macro_edges <= wide_macro_edges + 1;
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", what, got, expected);
    end
  endtask

  // inputs change at the falling edge, so each request comes from a register stage
  task automatic idle_cycle();
    @(negedge clk);
    narrow_enable = 1'b0;
    narrow_write = 1'b0;
    wide_enable = 1'b0;
    wide_write = 1'b0;
  endtask

  task automatic narrow_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    narrow_enable = 1'b1;
    narrow_write = write;
    narrow_address = address;
    narrow_write_data = data;
  endtask

  task automatic wide_access(input logic write, input logic [6:0] address, input logic [63:0] data);
    @(negedge clk);
    wide_enable = 1'b1;
    wide_write = write;
    wide_address = address;
    wide_write_data = data;
  endtask

  initial begin
    logic [31:0] held;
    logic [63:0] wide_held;
    logic [31:0] old_word;
    int edges_before;

    // fill both macros
    for (int address = 0; address < 256; address++) begin
      narrow_expected[address] = $urandom();
      narrow_access(1'b1, 8'(address), narrow_expected[address]);
    end
    for (int address = 0; address < 128; address++) begin
      wide_expected[address] = {$urandom(), $urandom()};
      wide_access(1'b1, 7'(address), wide_expected[address]);
    end
    idle_cycle();

    // reads every cycle, data two cycles after the request
    for (int address = 0; address < 258; address++) begin
      if (address < 256) begin
        narrow_access(1'b0, 8'(address), 32'd0);
      end else begin
        idle_cycle();
      end
      if (address >= 2) begin
        check("narrow read", {32'd0, narrow_read_data}, {32'd0, narrow_expected[address - 2]});
      end
    end
    for (int address = 0; address < 130; address++) begin
      if (address < 128) begin
        wide_access(1'b0, 7'(address), 64'd0);
      end else begin
        idle_cycle();
      end
      if (address >= 2) begin
        check("wide read", wide_read_data, wide_expected[address - 2]);
      end
    end

    // the read register holds through idle cycles and writes
    held = narrow_read_data;
    idle_cycle();
    idle_cycle();
    narrow_access(1'b1, 8'd5, 32'h0123_4567);
    narrow_expected[5] = 32'h0123_4567;
    idle_cycle();
    idle_cycle();
    check("read register held", {32'd0, narrow_read_data}, {32'd0, held});

    // the same in the wide wrapper; the second write leaves the inverted word at the macro output,
    // so a read register clocked without a read loses its word
    wide_held = wide_read_data;
    idle_cycle();
    idle_cycle();
    wide_access(1'b1, 7'd5, ~wide_held);
    wide_access(1'b1, 7'd5, wide_expected[5]);
    idle_cycle();
    idle_cycle();
    check("wide read register held", wide_read_data, wide_held);
    wide_access(1'b0, 7'd5, 64'd0);
    idle_cycle();
    idle_cycle();
    check("wide read register on the next read", wide_read_data, wide_expected[5]);

    // a whole word is written, with no mask
    narrow_access(1'b1, 8'd5, 32'hffff_0000);
    narrow_access(1'b1, 8'd5, 32'h00ff_00ff);
    narrow_expected[5] = 32'h00ff_00ff;
    narrow_access(1'b0, 8'd5, 32'd0);
    idle_cycle();
    idle_cycle();
    check("no write mask", {32'd0, narrow_read_data}, {32'd0, 32'h00ff_00ff});

    // a read during a write returns the old word at the macro
    old_word = narrow_expected[9];
    narrow_access(1'b1, 8'd9, 32'hdead_beef);
    narrow_expected[9] = 32'hdead_beef;
    @(posedge clk);
    #1;
    check("old word on write", {32'd0, u_narrow.u_macro.rd_out}, {32'd0, old_word});

    // the macro clock stops while chip enable is low
    idle_cycle();
    edges_before = narrow_macro_edges;
    repeat (10) idle_cycle();
    check("macro clock gated", 64'(narrow_macro_edges - edges_before), 64'd0);
    edges_before = wide_macro_edges;
    wide_access(1'b0, 7'd3, 64'd0);
    wide_access(1'b0, 7'd4, 64'd0);
    idle_cycle();
    idle_cycle();
    check("macro clock on access", 64'(wide_macro_edges - edges_before), 64'd2);

    // scan shift keeps the macro disabled
    @(negedge clk);
    scan_en = 1'b1;
    narrow_access(1'b1, 8'd9, 32'h1111_1111);
    idle_cycle();
    @(negedge clk);
    scan_en = 1'b0;
    narrow_access(1'b0, 8'd9, 32'd0);
    idle_cycle();
    idle_cycle();
    check("no write in scan shift", {32'd0, narrow_read_data}, {32'd0, 32'hdead_beef});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "csi_sram_256x32_tb failed");
    end
    $finish;
  end

endmodule
