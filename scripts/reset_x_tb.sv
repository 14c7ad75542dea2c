`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.90422;

  // the block identifier of the release under test, release 1.0's unless +id= gives another
  logic [31:0] id_value = 32'h4353_4901;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic m_rpt_tready = 1'b1;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  wire s_chan_tready;
  wire [63:0] m_rpt_tdata;
  wire m_rpt_tlast;
  wire m_rpt_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [15:0] scan_out;

  csi_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_chan_tdata(96'b0),
    .s_chan_tuser(2'b0),
    .s_chan_tlast(1'b0),
    .s_chan_tvalid(1'b0),
    .s_chan_tready(s_chan_tready),
    .m_rpt_tdata(m_rpt_tdata),
    .m_rpt_tlast(m_rpt_tlast),
    .m_rpt_tvalid(m_rpt_tvalid),
    .m_rpt_tready(m_rpt_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // axil_clk rises with every other clk rising edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // edges of each domain since its reset was asserted; the spec clears the logic at edge 2
  int core_edges = -1;
  int axil_edges = -1;
  int x_seen = 0;
  int x_before = 0;
  bit failed = 1'b0;

  always @(posedge clk) core_edges++;
  always @(posedge axil_clk) axil_edges++;

  // outputs that are unknown before the reset acts show that the run starts from X
  always @(negedge clk) begin
    if (core_edges < 2 && $isunknown({s_chan_tready, m_rpt_tvalid, m_rpt_tlast})) begin
      x_before++;
    end
    if (axil_edges < 2 && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
      x_before++;
    end
    if (core_edges >= 2) begin
      check_known("s_chan_tready", s_chan_tready);
      check_known("m_rpt_tvalid", m_rpt_tvalid);
      check_known("m_rpt_tlast", m_rpt_tlast);
    end
    if (axil_edges >= 2) begin
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("irq", irq);
    end
  end

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      x_seen++;
      if (x_seen <= 10) begin
        $display("%s is %b at %0.3f ns (core edge %0d, register edge %0d)", name, value, $realtime, core_edges, axil_edges);
      end
    end
  endtask

  task automatic fail(input string reason);
    $display("FAIL reset_x: %s", reason);
    failed = 1'b1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_awready !== 1'b1 && waited < 32);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited < 32) begin
      @(posedge axil_clk);
      waited++;
    end
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("no write response for address %h", address));
    end
    @(posedge axil_clk);
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(posedge axil_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 32);
    s_axil_arvalid <= 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited < 32) begin
      @(posedge axil_clk);
      waited++;
    end
    data = s_axil_rdata;
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("no read response for address %h", address));
    end
    @(posedge axil_clk);
    s_axil_rready <= 1'b0;
  endtask

  // Both resets are low from time 0, so the first rising edge of each clock is its edge 0.
  initial begin
    logic [31:0] id;
    int waited;
    repeat (16) @(posedge clk);
    @(negedge clk);
    if (axil_clk !== 1'b1) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge axil_clk);

    // a commit makes the ingest ready, and the ID register reads back
    axil_write(8'h08, 32'h1);
    void'($value$plusargs("id=%h", id_value));
    axil_read(8'h00, id);
    if (id !== id_value) begin
      fail($sformatf("ID reads %h", id));
    end
    waited = 0;
    while (s_chan_tready !== 1'b1 && waited < 64) begin
      @(posedge clk);
      waited++;
    end
    if (s_chan_tready !== 1'b1) begin
      fail("s_chan_tready does not rise after the commit");
    end
    repeat (100) @(posedge clk);

    $display("reset_x: %0d core and %0d register edges from X, unknown control outputs in %0d cycles before edge 2 and %0d after it",
             core_edges + 1, axil_edges + 1, x_before, x_seen);
    if (x_before == 0) begin
      fail("no control output starts unknown, so the run does not start from X");
    end
    if (x_seen != 0) begin
      fail("a control output is unknown after reset");
    end
    if (failed) begin
      $error("reset from X failed");
    end else begin
      $display("PASS reset_x");
    end
    $finish;
  end

endmodule
