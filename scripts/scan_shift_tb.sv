`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CYCLES = 1000;

  // In shift the clock generator bypasses its divider, so both clock pins carry the 200 MHz test clock.
  logic test_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [63:0] m_rpt_tdata;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_bresp;
  wire [1:0] s_axil_rresp;
  wire s_chan_tready;
  wire m_rpt_tlast;
  wire m_rpt_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire irq;

  csi_engine dut (
    .clk(test_clock),
    .rst_n(1'b1),
    .axil_clk(test_clock),
    .axil_rst_n(1'b1),
    .s_chan_tdata(96'b0),
    .s_chan_tuser(2'b0),
    .s_chan_tlast(1'b0),
    .s_chan_tvalid(1'b0),
    .s_chan_tready(s_chan_tready),
    .m_rpt_tdata(m_rpt_tdata),
    .m_rpt_tlast(m_rpt_tlast),
    .m_rpt_tvalid(m_rpt_tvalid),
    .m_rpt_tready(1'b0),
    .s_axil_awaddr(8'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'b0),
    .s_axil_wstrb(4'b0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(8'b0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .irq(irq),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #2.5 test_clock = ~test_clock;

  // each entry: flip-flops on the chain times two, plus one where the chain inverts
  logic [15:0] chain_table [CHAINS];
  logic [15:0] applied [CYCLES + 2];
  int length [CHAINS];
  logic invert [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    string table_file;
    int failed_chains;
    int shortest;
    int longest;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan shift needs +chains=FILE");
    end
    $readmemh(table_file, chain_table);
    shortest = CYCLES;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c]) || chain_table[c] < 4) begin
        $fatal(1, "no length for chain %0d in %s", c, table_file);
      end
      length[c] = int'(chain_table[c] >> 1);
      invert[c] = chain_table[c][0];
      shortest = length[c] < shortest ? length[c] : shortest;
      longest = length[c] > longest ? length[c] : longest;
      checked[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end
    if (2 * longest > CYCLES) begin
      $fatal(1, "chains of %0d flip-flops need more than %0d shift cycles", longest, CYCLES);
    end

    // after n rising edges, scan_out shows what was applied for edge n - length + 1
    random_state = xorshift(random_state);
    applied[1] = random_state[15:0];
    scan_in = applied[1];
    for (int n = 1; n <= CYCLES; n++) begin
      @(negedge test_clock);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (applied[n - length[c] + 1][c] ^ invert[c])) begin
            wrong[c]++;
            if (first_wrong[c] < 0) begin
              first_wrong[c] = n;
            end
          end
        end
      end
      random_state = xorshift(random_state);
      applied[n + 1] = random_state[15:0];
      scan_in = applied[n + 1];
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] != 0) begin
        failed_chains++;
        $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong, first after edge %0d, scan_out %b",
                 c, length[c], wrong[c], checked[c], first_wrong[c], scan_out[c]);
      end
    end
    $display("scan_shift %0d chains of %0d to %0d flip-flops, %0d shift cycles at 5 ns, %0d bits compared on each chain at least",
             CHAINS, shortest, longest, CYCLES, CYCLES - longest + 1);
    if (failed_chains == 0) begin
      $display("PASS scan_shift");
    end else begin
      $display("FAIL scan_shift: %0d chains wrong", failed_chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
