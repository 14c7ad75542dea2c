module csi_regs_tb;
  import csi_pkg::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDRESS_NOISE_VAR = 8'h14;
  localparam logic [7:0] ADDRESS_P0_CFG = 8'h18;
  localparam logic [7:0] ADDRESS_P0_BEAMS = 8'h1C;
  localparam logic [7:0] ADDRESS_P1_CFG = 8'h20;
  localparam logic [7:0] ADDRESS_P1_BEAMS = 8'h24;
  localparam logic [7:0] ADDRESS_REPORT_COUNT = 8'h28;
  localparam logic [7:0] ADDRESS_DISCARD_COUNT = 8'h2C;

  logic        clk;
  logic        axil_clk;
  logic        axil_rst_n;
  logic        axil_rst;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        engine_enable;
  logic        cfg_valid;
  pair_cfg_t   cfg_committed;
  logic        busy;
  logic        pair_stored;
  logic        report_pending;
  logic        report_sent_event;
  logic        chan_error_event;
  logic [15:0] report_count;
  logic [15:0] discard_count;

  int          errors;
  int          checks;
  int          edges;
  logic [31:0] value;
  int unsigned seed;

  csi_reset_sync u_axil_reset (
    .clk       (axil_clk),
    .reset_n_in(axil_rst_n),
    .reset_out (axil_rst)
  );

  csi_regs dut (
    .axil_clk         (axil_clk),
    .axil_rst         (axil_rst),
    .scan_en          (1'b0),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .irq              (irq),
    .engine_enable    (engine_enable),
    .cfg_valid        (cfg_valid),
    .cfg_committed    (cfg_committed),
    .busy             (busy),
    .pair_stored      (pair_stored),
    .report_pending   (report_pending),
    .report_sent_event(report_sent_event),
    .chan_error_event (chan_error_event),
    .report_count     (report_count),
    .discard_count    (discard_count)
  );

  // clk and axil_clk = clk / 2 with aligned rising edges
  initial begin
    clk = 1'b0;
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    axil_clk = 1'b0;
    #5;
    forever begin
      axil_clk = 1'b1;
      #10;
      axil_clk = 1'b0;
      #10;
    end
  end

  always @(posedge axil_clk) begin
    edges++;
  end

  function automatic void fail(input string message);
    $display("ERROR %s at %0t", message, $time);
    errors++;
  endfunction

  function automatic void expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR %s: %h, expected %h at %0t", what, seen, wanted, $time);
      errors++;
    end
  endfunction

  function automatic logic [31:0] random_word();
    seed = seed * 1103515245 + 12345;
    return seed;
  endfunction

  // Inputs change just after a falling edge of axil_clk, which is also a rising edge of clk;
  // outputs are looked at then, so a valid and ready seen together are taken at the next
  // rising edge.
  task automatic cycle();
    @(negedge axil_clk);
    #1;
  endtask

  task automatic event_pulse(input logic sent, input logic error, input int clk_offset);
    fork
      begin
        repeat (clk_offset) @(posedge clk);
        #1;
        report_sent_event = sent;
        chan_error_event = error;
        @(posedge clk);
        @(posedge clk);
        #1;
        report_sent_event = 1'b0;
        chan_error_event = 1'b0;
      end
    join_none
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int bready_delay, input logic [1:0] event_at_transfer);
    int waited;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (!s_axil_awready) begin
      if (s_axil_wready) begin
        fail("wready without awready");
      end
      cycle();
      waited++;
      if (waited > 20) begin
        fail("write never taken");
        break;
      end
    end
    if (!s_axil_wready) begin
      fail("awready without wready");
    end
    if (event_at_transfer != 2'b00) begin
      report_sent_event = event_at_transfer[0];
      chan_error_event = event_at_transfer[1];
    end
    cycle();
    report_sent_event = 1'b0;
    chan_error_event = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = random_word()[7:0];
    s_axil_wdata = random_word();
    s_axil_wstrb = random_word()[3:0];
    if (s_axil_awready || s_axil_wready) begin
      fail("write ready longer than one cycle");
    end
    if (!s_axil_bvalid) begin
      fail("bvalid not in the cycle after the write");
    end
    expect_value("bresp", 32'(s_axil_bresp), 32'h0);
    for (int index = 0; index < bready_delay; index++) begin
      if (!s_axil_bvalid) begin
        fail("bvalid dropped before bready");
      end
      cycle();
    end
    s_axil_bready = 1'b1;
    cycle();
    s_axil_bready = 1'b0;
    if (s_axil_bvalid) begin
      fail("bvalid after the response was taken");
    end
  endtask

  task automatic read_register(input logic [7:0] address, input int rready_delay, output logic [31:0] data);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (!s_axil_arready) begin
      cycle();
      waited++;
      if (waited > 20) begin
        fail("read never taken");
        break;
      end
    end
    cycle();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = random_word()[7:0];
    if (s_axil_arready) begin
      fail("arready longer than one cycle");
    end
    if (!s_axil_rvalid) begin
      fail("rvalid not in the cycle after the read");
    end
    expect_value("rresp", 32'(s_axil_rresp), 32'h0);
    data = s_axil_rdata;
    for (int index = 0; index < rready_delay; index++) begin
      cycle();
      if (!s_axil_rvalid || s_axil_rdata !== data) begin
        fail("read response changed before rready");
      end
    end
    s_axil_rready = 1'b1;
    cycle();
    s_axil_rready = 1'b0;
    if (s_axil_rvalid) begin
      fail("rvalid after the response was taken");
    end
  endtask

  task automatic write_simple(input logic [7:0] address, input logic [31:0] data);
    write_register(address, data, 4'hF, 0, 2'b00);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, int'(random_word() % 3), data);
    expect_value($sformatf("register %h", address), data, wanted);
  endtask

  task automatic check_reset_values();
    check_register(ADDRESS_ID, 32'h4353_4901);
    check_register(ADDRESS_CTRL, 32'h0);
    check_register(ADDRESS_COMMIT, 32'h0);
    check_register(ADDRESS_STATUS, 32'h0);
    check_register(ADDRESS_IRQ_ENABLE, 32'h0);
    check_register(ADDRESS_NOISE_VAR, 32'h0);
    check_register(ADDRESS_P0_CFG, 32'h7);
    check_register(ADDRESS_P0_BEAMS, 32'hFFFF);
    check_register(ADDRESS_P1_CFG, 32'h7);
    check_register(ADDRESS_P1_BEAMS, 32'hFFFF);
    check_register(ADDRESS_REPORT_COUNT, 32'(report_count));
    check_register(ADDRESS_DISCARD_COUNT, 32'(discard_count));
    expect_value("irq", 32'(irq), 32'h0);
    expect_value("engine_enable", 32'(engine_enable), 32'h0);
    expect_value("cfg_valid", 32'(cfg_valid), 32'h0);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    edges = 0;
    seed = 5;
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 8'h00;
    s_axil_araddr = 8'h00;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    busy = 1'b0;
    pair_stored = 1'b0;
    report_pending = 1'b0;
    report_sent_event = 1'b0;
    chan_error_event = 1'b0;
    report_count = 16'h0;
    discard_count = 16'h0;
    repeat (4) cycle();

    // request waiting in the first cycle after the reset ends: ready after edge 3
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    axil_rst_n = 1'b1;
    edges = -1;
    cycle();
    expect_value("arready after release edge 0", 32'(s_axil_arready), 32'h0);
    cycle();
    expect_value("arready after release edge 1", 32'(s_axil_arready), 32'h0);
    cycle();
    expect_value("arready after release edge 2", 32'(s_axil_arready), 32'h0);
    cycle();
    expect_value("arready after release edge 3", 32'(s_axil_arready), 32'h1);
    cycle();
    expect_value("rvalid after release edge 4", 32'(s_axil_rvalid), 32'h1);
    expect_value("ID", s_axil_rdata, 32'h4353_4901);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    cycle();
    s_axil_rready = 1'b0;

    check_reset_values();

    // map: read-write fields and unmapped addresses
    write_simple(ADDRESS_CTRL, 32'hFFFF_FFFF);
    write_simple(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    write_simple(ADDRESS_NOISE_VAR, 32'hFFFF_FFFF);
    write_simple(ADDRESS_P0_CFG, 32'hFFFF_FFF8);
    write_simple(ADDRESS_P0_BEAMS, 32'hFFFF_1234);
    write_simple(ADDRESS_P1_CFG, 32'hFFFF_FFF5);
    write_simple(ADDRESS_P1_BEAMS, 32'h0000_A5C3);
    write_simple(ADDRESS_ID, 32'h0);
    write_simple(ADDRESS_REPORT_COUNT, 32'hFFFF_FFFF);
    write_simple(ADDRESS_DISCARD_COUNT, 32'hFFFF_FFFF);
    write_simple(8'h30, 32'hFFFF_FFFF);
    write_simple(8'hFC, 32'hFFFF_FFFF);
    check_register(ADDRESS_ID, 32'h4353_4901);
    check_register(ADDRESS_CTRL, 32'h1);
    check_register(ADDRESS_COMMIT, 32'h0);
    check_register(ADDRESS_IRQ_ENABLE, 32'h3);
    check_register(ADDRESS_NOISE_VAR, 32'h00FF_FFFF);
    check_register(ADDRESS_P0_CFG, 32'h0);
    check_register(ADDRESS_P0_BEAMS, 32'h1234);
    check_register(ADDRESS_P1_CFG, 32'h5);
    check_register(ADDRESS_P1_BEAMS, 32'hA5C3);
    check_register(8'h30, 32'h0);
    check_register(8'h80, 32'h0);
    check_register(8'hFC, 32'h0);
    expect_value("engine_enable", 32'(engine_enable), 32'h1);
    write_simple(ADDRESS_CTRL, 32'h0000_0002);
    expect_value("engine_enable cleared", 32'(engine_enable), 32'h0);

    // core-domain values
    report_count = 16'hBEEF;
    discard_count = 16'h1234;
    busy = 1'b1;
    report_pending = 1'b1;
    check_register(ADDRESS_REPORT_COUNT, 32'hBEEF);
    check_register(ADDRESS_DISCARD_COUNT, 32'h1234);
    check_register(ADDRESS_STATUS, 32'h0000_0500);
    busy = 1'b0;
    report_pending = 1'b0;
    pair_stored = 1'b1;
    check_register(ADDRESS_STATUS, 32'h0000_0200);
    pair_stored = 1'b0;

    // byte strobes
    write_register(ADDRESS_NOISE_VAR, 32'h0012_3456, 4'b0101, 0, 2'b00);
    check_register(ADDRESS_NOISE_VAR, 32'h0012_FF56);
    write_register(ADDRESS_NOISE_VAR, 32'h0000_0000, 4'b1010, 1, 2'b00);
    check_register(ADDRESS_NOISE_VAR, 32'h0012_0056);
    write_register(ADDRESS_P0_BEAMS, 32'h0000_7700, 4'b0010, 2, 2'b00);
    check_register(ADDRESS_P0_BEAMS, 32'h7734);
    write_register(ADDRESS_P1_CFG, 32'h0000_0000, 4'b1110, 0, 2'b00);
    check_register(ADDRESS_P1_CFG, 32'h5);
    write_register(ADDRESS_CTRL, 32'h0000_0001, 4'b0000, 0, 2'b00);
    expect_value("enable with no strobe", 32'(engine_enable), 32'h0);

    // commit
    expect_value("cfg_valid before commit", 32'(cfg_valid), 32'h0);
    write_register(ADDRESS_COMMIT, 32'h1, 4'b1110, 0, 2'b00);
    write_register(ADDRESS_COMMIT, 32'hFFFF_FFFE, 4'b1111, 0, 2'b00);
    expect_value("cfg_valid after writes without commit", 32'(cfg_valid), 32'h0);
    expect_value("committed before commit", 32'(cfg_committed),
                 32'({24'h0, 1'b1, 2'b11, 16'hFFFF, 1'b1, 2'b11, 16'hFFFF}));
    write_simple(ADDRESS_COMMIT, 32'h1);
    expect_value("cfg_valid", 32'(cfg_valid), 32'h1);
    expect_value("committed noise", 32'(cfg_committed.noise_var), 32'h12_0056);
    expect_value("committed point0", 32'(cfg_committed.point0), 32'({1'b0, 2'b00, 16'h7734}));
    expect_value("committed point1", 32'(cfg_committed.point1), 32'({1'b1, 2'b10, 16'hA5C3}));
    check_register(ADDRESS_COMMIT, 32'h1);
    write_simple(ADDRESS_P0_CFG, 32'h3);
    write_simple(ADDRESS_NOISE_VAR, 32'hABCDEF);
    expect_value("committed kept after staging writes", 32'(cfg_committed.point0), 32'({1'b0, 2'b00, 16'h7734}));
    expect_value("committed noise kept", 32'(cfg_committed.noise_var), 32'h12_0056);
    write_simple(ADDRESS_COMMIT, 32'h1);
    expect_value("second commit", 32'(cfg_committed.point0), 32'({1'b1, 2'b01, 16'h7734}));
    expect_value("second commit noise", 32'(cfg_committed.noise_var), 32'hAB_CDEF);
    write_simple(ADDRESS_COMMIT, 32'h0);
    expect_value("cfg_valid after writing 0", 32'(cfg_valid), 32'h1);

    // sticky bits, set by two-cycle pulses of either clk phase
    write_simple(ADDRESS_IRQ_ENABLE, 32'h0);
    event_pulse(1'b1, 1'b0, 0);
    repeat (3) cycle();
    check_register(ADDRESS_STATUS, 32'h1);
    event_pulse(1'b0, 1'b1, 1);
    repeat (3) cycle();
    check_register(ADDRESS_STATUS, 32'h3);
    expect_value("irq disabled", 32'(irq), 32'h0);
    write_simple(ADDRESS_IRQ_ENABLE, 32'h2);
    cycle();
    expect_value("irq on chan_error", 32'(irq), 32'h1);
    write_simple(ADDRESS_STATUS, 32'h2);
    cycle();
    expect_value("irq after clear", 32'(irq), 32'h0);
    check_register(ADDRESS_STATUS, 32'h1);
    write_simple(ADDRESS_IRQ_ENABLE, 32'h1);
    cycle();
    expect_value("irq on report_sent", 32'(irq), 32'h1);
    write_register(ADDRESS_STATUS, 32'h1, 4'b0001, 0, 2'b01);
    check_register(ADDRESS_STATUS, 32'h1);
    expect_value("irq stays", 32'(irq), 32'h1);
    write_simple(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STATUS, 32'h0);
    expect_value("irq low", 32'(irq), 32'h0);
    write_register(ADDRESS_STATUS, 32'h3, 4'b0001, 0, 2'b10);
    check_register(ADDRESS_STATUS, 32'h2);
    write_register(ADDRESS_STATUS, 32'h3, 4'b1110, 0, 2'b00);
    check_register(ADDRESS_STATUS, 32'h2);
    write_simple(ADDRESS_STATUS, 32'h2);
    check_register(ADDRESS_STATUS, 32'h0);

    // read and write of one register pending together: the read goes first
    write_simple(ADDRESS_IRQ_ENABLE, 32'h1);
    s_axil_araddr = ADDRESS_IRQ_ENABLE;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = ADDRESS_IRQ_ENABLE;
    s_axil_wdata = 32'h2;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    begin
      int read_edge;
      int write_edge;
      read_edge = 0;
      write_edge = 0;
      for (int index = 0; index < 12; index++) begin
        if (s_axil_arready && s_axil_arvalid) begin
          read_edge = edges + 1;
        end
        if (s_axil_awready && s_axil_awvalid) begin
          write_edge = edges + 1;
        end
        if (s_axil_rvalid) begin
          expect_value("read before write returns the old value", s_axil_rdata, 32'h1);
        end
        cycle();
        if (read_edge != 0) begin
          s_axil_arvalid = 1'b0;
        end
        if (write_edge != 0) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
      if (read_edge == 0 || write_edge == 0 || read_edge >= write_edge) begin
        fail($sformatf("read taken at edge %0d, write at edge %0d", read_edge, write_edge));
      end
    end
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    check_register(ADDRESS_IRQ_ENABLE, 32'h2);

    // back-to-back handshakes with ready held high by the master
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    for (int index = 0; index < 8; index++) begin
      s_axil_awaddr = ADDRESS_P1_BEAMS;
      s_axil_wdata = 32'(index);
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      while (!s_axil_awready) begin
        cycle();
      end
      cycle();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      expect_value("bvalid with bready held", 32'(s_axil_bvalid), 32'h1);
      cycle();
      expect_value("bvalid taken", 32'(s_axil_bvalid), 32'h0);
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    check_register(ADDRESS_P1_BEAMS, 32'h7);

    // register reset in the middle of a read response
    write_simple(ADDRESS_CTRL, 32'h1);
    write_simple(ADDRESS_COMMIT, 32'h1);
    event_pulse(1'b1, 1'b1, 0);
    repeat (3) cycle();
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      cycle();
    end
    cycle();
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = ADDRESS_CTRL;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    expect_value("rvalid before reset", 32'(s_axil_rvalid), 32'h1);
    axil_rst_n = 1'b0;
    cycle();
    expect_value("rvalid after assertion edge 0", 32'(s_axil_rvalid), 32'h1);
    cycle();
    expect_value("rvalid after assertion edge 1", 32'(s_axil_rvalid), 32'h0);
    expect_value("awready after assertion edge 1", 32'(s_axil_awready), 32'h0);
    expect_value("engine_enable after edge 1", 32'(engine_enable), 32'h1);
    cycle();
    expect_value("engine_enable after edge 2", 32'(engine_enable), 32'h0);
    expect_value("cfg_valid after edge 2", 32'(cfg_valid), 32'h0);
    expect_value("irq after edge 2", 32'(irq), 32'h0);
    repeat (4) begin
      cycle();
      expect_value("awready in reset", 32'(s_axil_awready), 32'h0);
      expect_value("rvalid in reset", 32'(s_axil_rvalid), 32'h0);
    end

    // write waiting in the first cycle after the reset ends
    axil_rst_n = 1'b1;
    cycle();
    expect_value("awready after release edge 0", 32'(s_axil_awready), 32'h0);
    cycle();
    expect_value("awready after release edge 1", 32'(s_axil_awready), 32'h0);
    cycle();
    expect_value("awready after release edge 2", 32'(s_axil_awready), 32'h0);
    cycle();
    expect_value("awready after release edge 3", 32'(s_axil_awready), 32'h1);
    expect_value("wready after release edge 3", 32'(s_axil_wready), 32'h1);
    cycle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    expect_value("bvalid after release edge 4", 32'(s_axil_bvalid), 32'h1);
    s_axil_bready = 1'b1;
    cycle();
    s_axil_bready = 1'b0;
    expect_value("engine_enable written after reset", 32'(engine_enable), 32'h1);
    write_simple(ADDRESS_CTRL, 32'h0);
    check_reset_values();

    if (errors == 0) begin
      $display("csi_regs_tb PASS %0d checks", checks);
    end else begin
      $fatal(1, "csi_regs_tb FAIL %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end
endmodule
