module csi_rsqrt_tb;

  localparam int COUNT = 6000;
  localparam int LATENCY = 5;

  logic        clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [30:0] in_value = '0;
  logic        out_valid;
  logic [15:0] out_mantissa;
  logic [3:0]  out_shift;

  logic [63:0] vectors [COUNT];
  logic [19:0] expected [$];
  int          issue_cycle [$];
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  csi_rsqrt dut (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_value     (in_value),
    .out_valid    (out_valid),
    .out_mantissa (out_mantissa),
    .out_shift    (out_shift)
  );

  always #5 clk = ~clk;

  // a bench that stops making progress fails
  initial begin
    #2000000;
    $fatal(1, "csi_rsqrt_tb FAIL: time-out");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR output without input");
        errors++;
      end else begin
        if ({out_shift, out_mantissa} !== expected[0] || cycle - issue_cycle[0] != LATENCY) begin
          $display("ERROR rsqrt: got k %0d y %0d after %0d cycles, expected k %0d y %0d",
                 out_shift, out_mantissa, cycle - issue_cycle[0], expected[0][19:16], expected[0][15:0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(issue_cycle.pop_front());
        checks++;
      end
    end
    if (in_valid) begin
      expected.push_back(vectors[checks + expected.size()][19:0]);
      issue_cycle.push_back(cycle);
    end
  end

  initial begin
    $readmemh("tests/cases/unit/rsqrt_vectors.hex", vectors);
    // inputs change at the falling edge, away from the gated clocks
    repeat (3) @(negedge clk);
    core_rst <= 1'b0;
    for (int index = 0; index < COUNT; index++) begin
      // bursts back to back, then random gaps
      while (index > COUNT / 2 && $urandom_range(3) == 0) begin
        in_valid <= 1'b0;
        in_value <= 31'($urandom);
        @(negedge clk);
      end
      in_valid <= 1'b1;
      in_value <= vectors[index][62:32];
      @(negedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (errors != 0 || checks != COUNT) begin
      $fatal(1, "csi_rsqrt_tb FAIL: %0d errors, %0d of %0d checked", errors, checks, COUNT);
    end
    $display("csi_rsqrt_tb PASS: %0d vectors", checks);
    $finish;
  end

endmodule
