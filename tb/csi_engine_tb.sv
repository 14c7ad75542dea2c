`timescale 1ns / 1ps

module csi_engine_tb;

  localparam int PAIRS_MAX = 1024;
  localparam int BEATS_MAX = 65536;
  localparam int AXIL_WAIT_MAX = 64;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] ADDR_NOISE_VAR = 8'h14;
  localparam logic [7:0] ADDR_P0_CFG = 8'h18;
  localparam logic [7:0] ADDR_P0_BEAMS = 8'h1C;
  localparam logic [7:0] ADDR_P1_CFG = 8'h20;
  localparam logic [7:0] ADDR_P1_BEAMS = 8'h24;
  localparam logic [7:0] ADDR_REPORT_COUNT = 8'h28;
  localparam logic [7:0] ADDR_DISCARD_COUNT = 8'h2C;

  localparam logic [31:0] ID_VALUE = 32'h4353_4901;


  typedef struct packed {
    logic [15:0] pair;
    logic pair_end;
    logic [99:0] beat;
  } source_item_t;

  typedef struct packed {
    logic [15:0] pair;
    logic [31:0] bound;
    logic [4:0][63:0] beats;
  } expected_report_t;

  // clocks and resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  real period_ns = 0.90422;
  longint cycle = 0;

  // ports
  logic [95:0] s_chan_tdata = '0;
  logic [1:0] s_chan_tuser = '0;
  logic s_chan_tlast = 1'b0;
  logic s_chan_tvalid = 1'b0;
  wire s_chan_tready;
  wire [63:0] m_rpt_tdata;
  wire m_rpt_tlast;
  wire m_rpt_tvalid;
  logic m_rpt_tready = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  csi_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_chan_tdata(s_chan_tdata),
    .s_chan_tuser(s_chan_tuser),
    .s_chan_tlast(s_chan_tlast),
    .s_chan_tvalid(s_chan_tvalid),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  string case_dir = "tests/cases";
  bit failed = 1'b0;
  int gap_percent = 0;
  int stall_percent = 0;
  logic [31:0] source_random = 32'h1234_5678;
  logic [31:0] sink_random = 32'h8765_4321;

  source_item_t source_queue[$];
  int source_pushed = 0;
  int source_accepted = 0;
  int last_start_sequence = -1;
  longint start_taken_cycle = -1;
  int pairs_completed = 0;
  longint completion_check_cycle = -1;
  int completion_pair = 0;
  logic [7:0] ready_history = '0;
  longint complete_cycles[$];
  real complete_times[$];

  expected_report_t expected_reports[$];
  int sink_beat = 0;
  int reports_done = 0;
  int truncated_reports = 0;
  logic [7:0] report_number = 8'd0;
  bit rpt_hold = 1'b0;
  int rpt_beats_allowed = -1;
  bit first_beat_seen = 1'b0;
  longint first_beat_cycles[$];
  real first_beat_times[$];
  bit rpt_prev_stalled = 1'b0;
  string report_mismatch = "";
  logic [63:0] rpt_prev_data = '0;
  logic rpt_prev_last = 1'b0;

  bit core_started = 1'b0;
  int core_low_edges = -1;
  int core_high_edges = -1;
  int axil_low_edges = -1;
  int axil_high_edges = -1;
  bit expect_chan_ready_low = 1'b0;
  bit config_committed = 1'b0;
  logic [31:0] committed_config [0:4];
  longint bvalid_rise_cycle = -1;
  bit bvalid_sampled = 1'b0;
  longint watchdog_cycles = 400000;

  // case files
  logic [31:0] count_memory [0:0];
  logic [31:0] pair_memory [0:8*PAIRS_MAX-1];
  logic [99:0] beat_memory [0:BEATS_MAX-1];
  logic [63:0] report_memory [0:5*PAIRS_MAX-1];
  int pair_total = 0;
  int beat_total = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("at %0.3f ns, cycle %0d", $realtime, cycle);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // clock generation
  // axil_clk toggles on every clk rising edge in the same process, so both domains see one time step per common edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 0.90422;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
    end
  end

  // channel source
  always @(posedge clk) begin
    source_item_t item;
    if (s_chan_tvalid === 1'b1 && s_chan_tready === 1'b1) begin
      if (source_queue.size() == 0) begin
        fail("channel source transferred a beat with an empty queue");
      end
      item = source_queue.pop_front();
      source_accepted++;
      if (item.beat[98]) begin
        $display("pair %0d start taken at cycle %0d", item.pair, cycle);
        start_taken_cycle = cycle;
      end
      if (item.pair_end) begin
        $display("pair %0d complete at cycle %0d", item.pair, cycle);
        pairs_completed++;
        complete_cycles.push_back(cycle);
        complete_times.push_back($realtime);
        completion_check_cycle = cycle + 2;
        completion_pair = int'(item.pair);
      end
    end

    ready_history = {ready_history[6:0], s_chan_tready === 1'b1};
    if (cycle == completion_check_cycle && s_chan_tready !== 1'b0) begin
      fail($sformatf("s_chan_tready still high two edges after the beat that completed pair %0d (%0d joint hypotheses), last samples %b", completion_pair, pair_field(completion_pair, 7), ready_history));
    end

    source_random = xorshift(source_random);
    if (source_queue.size() == 0) begin
      s_chan_tvalid <= 1'b0;
    end else if ((s_chan_tvalid === 1'b1 && s_chan_tready !== 1'b1) || (source_random % 100) >= gap_percent) begin
      s_chan_tvalid <= 1'b1;
      s_chan_tdata <= source_queue[0].beat[95:0];
      s_chan_tlast <= source_queue[0].beat[96];
      s_chan_tuser <= source_queue[0].beat[98:97];
    end else begin
      s_chan_tvalid <= 1'b0;
    end
  end

  // report sink and stream checks
  always @(posedge clk) begin
    logic [63:0] want;
    expected_report_t expected;

    if (!rst_n) begin
      core_high_edges = -1;
      core_low_edges = (core_low_edges < 0) ? 0 : core_low_edges + 1;
    end else begin
      core_low_edges = -1;
      core_high_edges = (core_high_edges < 0) ? 0 : (core_high_edges > 1000000 ? core_high_edges : core_high_edges + 1);
      core_started = 1'b1;
    end

    // reset latencies
    if (core_low_edges >= 2 || (core_high_edges >= 0 && core_high_edges <= 3)) begin
      if (s_chan_tready !== 1'b0) begin
        fail($sformatf("s_chan_tready not low at edge %0d of the core reset %s", core_low_edges >= 0 ? core_low_edges : core_high_edges, core_low_edges >= 0 ? "assertion" : "release"));
      end
      if (m_rpt_tvalid !== 1'b0) begin
        fail($sformatf("m_rpt_tvalid not low at edge %0d of the core reset %s", core_low_edges >= 0 ? core_low_edges : core_high_edges, core_low_edges >= 0 ? "assertion" : "release"));
      end
    end
    if (core_high_edges == 4 && config_committed && s_chan_tready !== 1'b1) begin
      fail("s_chan_tready not high after edge 3 of the core reset release with a committed configuration");
    end
    if (core_low_edges < 0 && core_high_edges > 3 && (^{s_chan_tready, m_rpt_tvalid}) === 1'bx) begin
      fail("unknown level on s_chan_tready or m_rpt_tvalid out of reset");
    end
    if (expect_chan_ready_low && (core_low_edges < 0 || core_low_edges >= 2) && s_chan_tready !== 1'b0) begin
      fail("s_chan_tready high while the bench expects the ingest to hold it low");
    end

    // report stream rules, judged only once the first reset has acted
    if (rpt_prev_stalled && core_started && core_low_edges < 2) begin
      if (m_rpt_tvalid !== 1'b1) begin
        fail("m_rpt_tvalid fell before the beat was taken");
      end
      if (m_rpt_tdata !== rpt_prev_data || m_rpt_tlast !== rpt_prev_last) begin
        fail($sformatf("m_rpt_tdata or tlast changed while waiting: %h to %h", rpt_prev_data, m_rpt_tdata));
      end
    end
    rpt_prev_stalled = (m_rpt_tvalid === 1'b1 && m_rpt_tready !== 1'b1);
    rpt_prev_data = m_rpt_tdata;
    rpt_prev_last = m_rpt_tlast;

    if (core_started && m_rpt_tvalid === 1'b1 && sink_beat == 0 && !first_beat_seen) begin
      first_beat_seen = 1'b1;
      first_beat_cycles.push_back(cycle);
      first_beat_times.push_back($realtime);
    end

    // report beats
    if (core_started && m_rpt_tvalid === 1'b1 && m_rpt_tready === 1'b1) begin
      if (expected_reports.size() == 0) begin
        fail($sformatf("report beat %0d arrived with no report expected: %h", sink_beat, m_rpt_tdata));
      end
      expected = expected_reports[0];
      want = expected.beats[sink_beat];
      if (sink_beat == 0) begin
        want[55:48] = report_number;
      end
      if (m_rpt_tdata !== want) begin
        $display("pair %0d report %0d beat %0d: expected %h, got %h", expected.pair, report_number, sink_beat, want, m_rpt_tdata);
        if (report_mismatch == "") begin
          report_mismatch = $sformatf("report of pair %0d beat %0d differs: expected %h got %h", expected.pair, sink_beat, want, m_rpt_tdata);
        end
      end
      if (m_rpt_tlast !== (sink_beat == 4)) begin
        fail($sformatf("m_rpt_tlast %b on beat %0d of a report", m_rpt_tlast, sink_beat));
      end
      if (rpt_beats_allowed > 0) begin
        rpt_beats_allowed--;
      end
      sink_beat++;
      if (sink_beat == 5 && report_mismatch != "") begin
        fail(report_mismatch);
      end
      if (sink_beat == 5) begin
        $display("report %0d of pair %0d matches, first beat at cycle %0d", report_number, expected.pair, first_beat_cycles[$]);
        void'(expected_reports.pop_front());
        sink_beat = 0;
        report_number++;
        reports_done++;
        first_beat_seen = 1'b0;
      end
    end

    // a core reset drops the report in progress and everything behind it
    if (core_low_edges == 2) begin
      if (report_mismatch != "") begin
        fail(report_mismatch);
      end
      if (sink_beat != 0) begin
        $display("report %0d cut short after %0d beats by the core reset", report_number, sink_beat);
        truncated_reports++;
      end
      sink_beat = 0;
      expected_reports.delete();
      report_number = 8'd0;
      first_beat_seen = 1'b0;
    end

    sink_random = xorshift(sink_random);
    if (!core_started || rpt_hold || rpt_beats_allowed == 0) begin
      m_rpt_tready <= 1'b0;
    end else begin
      m_rpt_tready <= (sink_random % 100) >= stall_percent;
    end
  end

  // register port checks
  logic axil_prev_awready = 1'b0;
  logic axil_prev_arready = 1'b0;
  logic axil_prev_b_done = 1'b0;
  logic axil_prev_r_done = 1'b0;

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      axil_high_edges = -1;
      axil_low_edges = (axil_low_edges < 0) ? 0 : axil_low_edges + 1;
    end else begin
      axil_low_edges = -1;
      axil_high_edges = (axil_high_edges < 0) ? 0 : (axil_high_edges > 1000000 ? axil_high_edges : axil_high_edges + 1);
    end

    if (axil_low_edges >= 2) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite ready or valid high at edge %0d of the register reset assertion", axil_low_edges));
      end
    end
    if (axil_high_edges >= 0 && axil_high_edges <= 2) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0) begin
        fail($sformatf("AWREADY, WREADY or ARREADY high at edge %0d of the register reset release", axil_high_edges));
      end
    end
    if (axil_low_edges < 0 && axil_high_edges > 0) begin
      if ((^{s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}) === 1'bx) begin
        fail("unknown level on an AXI4-Lite ready, valid or irq out of reset");
      end
      if (s_axil_awready !== s_axil_wready) begin
        fail("AWREADY and WREADY differ");
      end
      if (axil_prev_awready && s_axil_awready) begin
        fail("AWREADY high for more than one cycle");
      end
      if (axil_prev_arready && s_axil_arready) begin
        fail("ARREADY high for more than one cycle");
      end
      if (axil_prev_b_done && s_axil_bvalid) begin
        fail("BVALID still high after the response was taken");
      end
      if (axil_prev_r_done && s_axil_rvalid) begin
        fail("RVALID still high after the response was taken");
      end
    end
    axil_prev_awready = (s_axil_awready === 1'b1);
    axil_prev_arready = (s_axil_arready === 1'b1);
    axil_prev_b_done = (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1);
    axil_prev_r_done = (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1);
  end

  // clk edge at which BVALID last rose, numbered as the source numbers its beats
  always @(posedge clk) begin
    if (s_axil_bvalid === 1'b1 && !bvalid_sampled) begin
      bvalid_rise_cycle = cycle - 1;
    end
    bvalid_sampled = (s_axil_bvalid === 1'b1);
  end

  // register access
  task automatic present_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    int waited;
    @(negedge clk);
    present_write(address, data, strobe);
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_WAIT_MAX) begin
        fail($sformatf("write to 0x%02h not taken", address));
      end
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1));
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    @(posedge axil_clk);
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("BVALID not in the cycle after the write to 0x%02h was taken", address));
    end
    if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("BRESP %b on the write to 0x%02h", s_axil_bresp, address));
    end
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, input int ready_delay = 0);
    int waited;
    logic [31:0] first_data;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (ready_delay == 0);
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_WAIT_MAX) begin
        fail($sformatf("read of 0x%02h not taken", address));
      end
    end while (s_axil_arready !== 1'b1);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("RVALID not in the cycle after the read of 0x%02h was taken", address));
    end
    first_data = s_axil_rdata;
    for (int i = 0; i < ready_delay; i++) begin
      if (i == ready_delay - 1) begin
        @(negedge clk);
        s_axil_rready = 1'b1;
      end
      @(posedge axil_clk);
      if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== first_data) begin
        fail($sformatf("read response of 0x%02h changed while RREADY was low", address));
      end
    end
    if (s_axil_rresp !== 2'b00) begin
      fail($sformatf("RRESP %b on the read of 0x%02h", s_axil_rresp, address));
    end
    if ((^s_axil_rdata) === 1'bx) begin
      fail($sformatf("unknown bits in the read of 0x%02h: %h", address, s_axil_rdata));
    end
    data = s_axil_rdata;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic expect_irq(input logic value, input string what);
    @(posedge axil_clk);
    if (irq !== value) begin
      fail($sformatf("%s: irq %b, expected %b", what, irq, value));
    end
  endtask

  // the read is presented together with a write to the same address
  task automatic axil_read_write_together(input logic [7:0] address, input logic [31:0] write_data, output logic [31:0] read_data);
    int waited;
    int read_edge;
    int write_edge;
    bit read_done;
    bit write_done;
    bit drop_read;
    bit drop_write;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    read_edge = -1;
    write_edge = -1;
    read_done = 1'b0;
    write_done = 1'b0;
    waited = 0;
    while (!(read_done && write_done)) begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_WAIT_MAX) begin
        fail("read and write presented together did not both complete");
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && read_edge >= 0) begin
        read_data = s_axil_rdata;
        read_done = 1'b1;
        if (waited != read_edge + 1) begin
          fail("RVALID not in the cycle after the read was taken");
        end
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && write_edge >= 0) begin
        write_done = 1'b1;
        if (waited != write_edge + 1) begin
          fail("BVALID not in the cycle after the write was taken");
        end
      end
      drop_read = (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1);
      drop_write = (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 && s_axil_wready === 1'b1);
      if (drop_read) begin
        read_edge = waited;
      end
      if (drop_write) begin
        write_edge = waited;
        if (read_edge < 0) begin
          fail("the write was taken before a read presented in the same cycle");
        end
      end
      if (drop_read || drop_write) begin
        @(negedge clk);
        if (drop_read) begin
          s_axil_arvalid = 1'b0;
        end
        if (drop_write) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    axil_write(address, data, 4'hF);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    axil_read(address, data, 0);
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int pair_field(input int p, input int field);
    return int'(pair_memory[8 * p + field]);
  endfunction

  function automatic logic [99:0] pair_beat(input int p, input int k);
    return beat_memory[pair_field(p, 5) + k];
  endfunction

  function automatic int first_packet_length(input int p);
    logic [99:0] beat;
    for (int k = 0; k < pair_field(p, 6); k++) begin
      beat = pair_beat(p, k);
      if (beat[96]) begin
        return k + 1;
      end
    end
    return pair_field(p, 6);
  endfunction

  // the pair with the longest search, and another with a search
  function automatic int longest_pair();
    int best;
    best = 0;
    for (int p = 0; p < pair_total; p++) begin
      if (pair_field(p, 7) > pair_field(best, 7)) begin
        best = p;
      end
    end
    return best;
  endfunction

  function automatic int pair_with_other_ports(input int avoid);
    for (int p = 0; p < pair_total; p++) begin
      if (pair_memory[8 * p + 1][0] != pair_memory[8 * avoid + 1][0] || pair_memory[8 * p + 3][0] != pair_memory[8 * avoid + 3][0]) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic int other_searched_pair(input int avoid);
    for (int p = 0; p < pair_total; p++) begin
      if (p != avoid && pair_field(p, 7) > 0) begin
        return p;
      end
    end
    return avoid;
  endfunction

  // allowed hypotheses of one point from its two configuration registers
  function automatic int allowed_hypotheses(input logic [31:0] config_word, input logic [31:0] beams);
    int beam_count;
    int half;
    int count;
    beam_count = config_word[0] ? 16 : 8;
    half = config_word[0] ? 4 : 2;
    count = 0;
    for (int l = 0; l < beam_count; l++) begin
      if (config_word[1] && beams[l]) begin
        count += 4;
      end
      for (int i13 = 0; i13 < half; i13++) begin
        if (config_word[2] && beams[l] && beams[(l + 4 * i13) % beam_count]) begin
          count += 2;
        end
      end
    end
    return count;
  endfunction

  function automatic longint report_bound(input int p);
    int a_point;
    int a_count;
    int joint;
    joint = pair_field(p, 7);
    a_point = int'(report_memory[5 * p][47]);
    a_count = allowed_hypotheses(pair_memory[8 * p + 1 + 2 * a_point], pair_memory[8 * p + 2 + 2 * a_point]);
    if (joint == 0) begin
      return 2000;
    end
    return 512 * longint'(joint) + 1024 * longint'(a_count) + 2000;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int next_first;
    int packets;
    int joint;
    logic [99:0] beat;
    folder = {case_dir, "/", name};
    foreach (count_memory[i]) count_memory[i] = 'x;
    if (!file_exists({folder, "/count.hex"}) || !file_exists({folder, "/pairs.hex"}) || !file_exists({folder, "/beats.hex"}) || !file_exists({folder, "/reports.hex"})) begin
      fail($sformatf("case %s is missing one of count.hex, pairs.hex, beats.hex, reports.hex", folder));
    end
    $readmemh({folder, "/count.hex"}, count_memory);
    if ((^count_memory[0]) === 1'bx || count_memory[0] == 0 || count_memory[0] > PAIRS_MAX) begin
      fail($sformatf("case %s: bad pair count %h", name, count_memory[0]));
    end
    pair_total = int'(count_memory[0]);
    $readmemh({folder, "/pairs.hex"}, pair_memory, 0, 8 * pair_total - 1);
    $readmemh({folder, "/reports.hex"}, report_memory, 0, 5 * pair_total - 1);
    beat_total = pair_field(pair_total - 1, 5) + pair_field(pair_total - 1, 6);
    if (beat_total <= 0 || beat_total > BEATS_MAX) begin
      fail($sformatf("case %s: bad beat total %0d", name, beat_total));
    end
    $readmemh({folder, "/beats.hex"}, beat_memory, 0, beat_total - 1);

    // framing and hypothesis counts of the case agree with the specification
    next_first = 0;
    for (int p = 0; p < pair_total; p++) begin
      if (pair_field(p, 5) != next_first) begin
        fail($sformatf("case %s pair %0d: first beat %0d, expected %0d", name, p, pair_field(p, 5), next_first));
      end
      next_first += pair_field(p, 6);
      if (pair_field(p, 6) != 32 * ((pair_memory[8 * p + 1][0] ? 8 : 4) + (pair_memory[8 * p + 3][0] ? 8 : 4))) begin
        fail($sformatf("case %s pair %0d: %0d beats do not match its port counts", name, p, pair_field(p, 6)));
      end
      packets = 0;
      for (int k = 0; k < pair_field(p, 6); k++) begin
        beat = pair_beat(p, k);
        if ((^beat) === 1'bx || beat[99] || beat[98] != (k == 0)) begin
          fail($sformatf("case %s pair %0d beat %0d malformed: %h", name, p, k, beat));
        end
        packets += int'(beat[96]);
      end
      if (packets != 2 || !beat[96]) begin
        fail($sformatf("case %s pair %0d: not two packets", name, p));
      end
      joint = allowed_hypotheses(pair_memory[8 * p + 1], pair_memory[8 * p + 2]) * allowed_hypotheses(pair_memory[8 * p + 3], pair_memory[8 * p + 4]);
      if (pair_field(p, 7) != joint) begin
        fail($sformatf("case %s pair %0d: %0d joint hypotheses in the case, %0d by the restriction rules", name, p, pair_field(p, 7), joint));
      end
      for (int b = 0; b < 5; b++) begin
        if ((^report_memory[5 * p + b]) === 1'bx) begin
          fail($sformatf("case %s pair %0d: report beat %0d unreadable", name, p, b));
        end
      end
    end
    $display("case %s: %0d pairs, %0d beats", name, pair_total, beat_total);
  endtask

  // stream tasks; bench state is changed on the falling edge only
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic push_beat(input logic [99:0] beat, input int p, input bit pair_end);
    source_item_t item;
    item.pair = 16'(p);
    item.pair_end = pair_end;
    item.beat = beat;
    if (beat[98]) begin
      last_start_sequence = source_pushed;
    end
    source_queue.push_back(item);
    source_pushed++;
  endtask

  task automatic push_range(input int p, input int from, input int count, input bit completes);
    @(negedge clk);
    for (int k = from; k < from + count; k++) begin
      push_beat(pair_beat(p, k), p, completes && (k == from + count - 1));
    end
  endtask

  task automatic expect_report(input int p);
    expected_report_t expected;
    @(negedge clk);
    expected.pair = 16'(p);
    expected.bound = 32'(report_bound(p));
    for (int b = 0; b < 5; b++) begin
      expected.beats[b] = report_memory[5 * p + b];
    end
    expected_reports.push_back(expected);
  endtask

  task automatic flush_source();
    @(negedge clk);
    source_accepted += source_queue.size();
    source_queue.delete();
  endtask

  task automatic wait_accepted(input int count, input longint bound, input string what);
    longint start;
    start = cycle;
    while (source_accepted < count) begin
      @(negedge clk);
      if (cycle - start > bound) begin
        fail($sformatf("channel beats not taken: %s (%0d of %0d)", what, source_accepted, count));
      end
    end
  endtask

  task automatic wait_reports(input int count);
    longint start;
    longint bound;
    start = cycle;
    bound = 2000;
    foreach (expected_reports[i]) begin
      bound += longint'(expected_reports[i].bound);
    end
    while (reports_done < count) begin
      @(negedge clk);
      if (report_mismatch != "") begin
        fail(report_mismatch);
      end
      if (cycle - start > bound) begin
        fail($sformatf("report %0d not received within %0d cycles", reports_done, bound));
      end
    end
  endtask

  task automatic wait_completed(input int count, input longint bound);
    longint start;
    start = cycle;
    while (pairs_completed < count) begin
      @(negedge clk);
      if (cycle - start > bound) begin
        fail($sformatf("pair %0d not completed within %0d cycles", count, bound));
      end
    end
  endtask

  // configuration
  function automatic bit config_matches(input int p);
    for (int i = 0; i < 5; i++) begin
      if (committed_config[i] !== pair_memory[8 * p + i]) begin
        return 1'b0;
      end
    end
    return config_committed;
  endfunction

  task automatic commit_config(input int p);
    write_register(ADDR_NOISE_VAR, pair_memory[8 * p]);
    write_register(ADDR_P0_CFG, pair_memory[8 * p + 1]);
    write_register(ADDR_P0_BEAMS, pair_memory[8 * p + 2]);
    write_register(ADDR_P1_CFG, pair_memory[8 * p + 3]);
    write_register(ADDR_P1_BEAMS, pair_memory[8 * p + 4]);
    @(negedge clk);
    expect_chan_ready_low = 1'b0;

    // the commit takes effect where BVALID rises, before the write returns, so every pair start
    // queued after this task takes the new configuration and no wait is needed
    write_register(ADDR_COMMIT, 32'h1);
    $display("configuration of pair %0d committed at cycle %0d", p, cycle);
    for (int i = 0; i < 5; i++) begin
      committed_config[i] = pair_memory[8 * p + i];
    end
    config_committed = 1'b1;
  endtask

  // a commit is taken at the next pair start, so the previous pair start must have been taken first
  task automatic configure_pair(input int p);
    if (!config_matches(p)) begin
      wait_accepted(last_start_sequence + 1, 1000000, "previous pair start before a commit");
      commit_config(p);
    end
  endtask

  task automatic send_pair(input int p);
    configure_pair(p);
    expect_report(p);
    push_range(p, 0, pair_field(p, 6), 1'b1);
  endtask

  task automatic set_bounds(input int extra);
    longint total;
    total = 0;
    for (int p = 0; p < pair_total; p++) begin
      total += report_bound(p);
    end
    watchdog_cycles = cycle + total + longint'(extra);
  endtask

  // inputs driven from tasks change on the falling edge only, because a simulator may order a resumed
  // task's nonblocking writes ahead of the clocked logic of the same edge
  task automatic start_bench();
    expect_chan_ready_low = 1'b1;
    repeat (12) @(posedge clk);
    @(posedge axil_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (40) @(negedge clk);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic release_core_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic check_counts(input int reports, input int discards);
    expect_register(ADDR_REPORT_COUNT, 32'hFFFF_FFFF, 32'(reports & 16'hFFFF), "REPORT_COUNT");
    expect_register(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF, 32'(discards), "DISCARD_COUNT");
  endtask

  task automatic check_discards(input int low, input int high, input string what);
    logic [31:0] data;
    read_register(ADDR_DISCARD_COUNT, data);
    $display("%s: DISCARD_COUNT %0d", what, data);
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("%s: DISCARD_COUNT %0d, expected %0d to %0d", what, data, low, high));
    end
  endtask

  task automatic expect_no_report(input int cycles, input string what);
    int done;
    done = reports_done;
    wait_cycles(cycles);
    if (reports_done != done || sink_beat != 0 || m_rpt_tvalid === 1'b1) begin
      fail($sformatf("%s: a report appeared", what));
    end
  endtask

  task automatic finish_pass();
    wait_cycles(20);
    if (expected_reports.size() != 0) begin
      fail($sformatf("%0d expected reports never arrived", expected_reports.size()));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // COMMIT of staged's configuration written beside the pair start of p, which is taken offset clk
  // edges after the edge where the write's BVALID rises
  task automatic commit_at_pair_start(input int staged, input int p, input int offset);
    logic [31:0] discards;
    int waited;
    int target;
    string what;
    what = $sformatf("pair %0d with its start taken %0d clk edges after the COMMIT write's BVALID rose", p, offset);
    write_register(ADDR_STATUS, 32'h2);
    read_register(ADDR_DISCARD_COUNT, discards);
    write_register(ADDR_NOISE_VAR, pair_memory[8 * staged]);
    write_register(ADDR_P0_CFG, pair_memory[8 * staged + 1]);
    write_register(ADDR_P0_BEAMS, pair_memory[8 * staged + 2]);
    write_register(ADDR_P1_CFG, pair_memory[8 * staged + 3]);
    write_register(ADDR_P1_BEAMS, pair_memory[8 * staged + 4]);
    expect_report(p);
    target = reports_done + expected_reports.size();

    @(negedge clk);
    if (s_chan_tready !== 1'b1 || source_queue.size() != 0) begin
      fail($sformatf("%s: ingest not idle with s_chan_tready high before the commit", what));
    end
    bvalid_rise_cycle = -1;
    present_write(ADDR_COMMIT, 32'h1, 4'hF);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 2 * AXIL_WAIT_MAX) begin
        fail("COMMIT write beside a pair start not taken");
      end
    end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1));

    // ready is first seen two clk edges before the edge that takes the write and raises BVALID, and
    // a beat queued at that falling edge is presented at the next clk edge and taken at the one after
    repeat (offset) @(negedge clk);
    for (int k = 0; k < pair_field(p, 6) - 1; k++) begin
      push_beat(pair_beat(p, k), p, 1'b0);
    end
    @(posedge axil_clk);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    for (int i = 0; i < 5; i++) begin
      committed_config[i] = pair_memory[8 * staged + i];
    end
    wait_accepted(source_pushed, 20000, what);
    if (bvalid_rise_cycle < 0 || start_taken_cycle - bvalid_rise_cycle != offset) begin
      fail($sformatf("%s: the bench took the pair start at edge %0d and BVALID rose at edge %0d", what, start_taken_cycle, bvalid_rise_cycle));
    end
    $display("COMMIT BVALID rose at edge %0d, pair %0d start taken at edge %0d", bvalid_rise_cycle, p, start_taken_cycle);

    // every beat but the last is in, so a pair framed with the wrong port counts is already discarded
    wait_cycles(20);
    check_discards(int'(discards), int'(discards), what);
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0000, {"STATUS.CHAN_ERROR after the ", what});
    push_range(p, pair_field(p, 6) - 1, 1, 1'b1);
    wait_reports(target);
  endtask

  // runs
  task automatic run_case(input string name);
    load_case(name);
    set_bounds(100000);
    start_bench();
    write_register(ADDR_CTRL, 32'h1);
    for (int p = 0; p < pair_total; p++) begin
      send_pair(p);
    end
    wait_reports(pair_total);
    wait_cycles(10);
    check_counts(pair_total, 0);
    expect_register(ADDR_STATUS, 32'h0000_0703, 32'h0000_0001, "STATUS after the case");
  endtask

  task automatic run_workload(input string name, input string figure);
    longint search_cycles;
    longint start;
    longint joint;
    real ratio;
    load_case(name);
    set_bounds(100000);
    start_bench();
    write_register(ADDR_CTRL, 32'h1);
    for (int p = 0; p < pair_total; p++) begin
      send_pair(p);
    end
    wait_reports(pair_total);
    check_counts(pair_total, 0);

    // each search runs from its pair's completion, or from the previous report if that came later
    search_cycles = 0;
    joint = 0;
    for (int p = 0; p < pair_total; p++) begin
      start = complete_cycles[p];
      if (p > 0 && first_beat_cycles[p - 1] > start) begin
        start = first_beat_cycles[p - 1];
      end
      search_cycles += first_beat_cycles[p] - start;
      joint += longint'(pair_field(p, 7));
      $display("pair %0d: %0d joint hypotheses, %0d cycles from completion to report", p, pair_field(p, 7), first_beat_cycles[p] - start);
    end
    if (joint == 0) begin
      fail("the workload searches no joint hypothesis");
    end
    ratio = real'(search_cycles) / real'(joint * 32);
    $display("FIGURE search_start_ns %0.3f", complete_times[0]);
    $display("FIGURE search_end_ns %0.3f", first_beat_times[pair_total - 1]);
    $display("FIGURE %s %0.4f", figure, ratio);
  endtask

  task automatic run_idle();
    int main_pair;
    load_case("short");
    set_bounds(100000);
    main_pair = longest_pair();
    start_bench();
    commit_config(main_pair);
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    write_register(ADDR_CTRL, 32'h1);
    wait_cycles(100);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    for (int i = 0; i < 10; i++) begin
      wait_cycles(2000);
      if (s_chan_tready !== 1'b1 || m_rpt_tvalid !== 1'b0) begin
        fail("idle engine not waiting for channels");
      end
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS while idle");
    expect_irq(1'b0, "idle");
    send_pair(main_pair);
    wait_reports(1);
    wait_cycles(10);
    expect_register(ADDR_STATUS, 32'h0000_0703, 32'h0000_0001, "STATUS after the report");
    expect_irq(1'b1, "report sent");
  endtask

  task automatic run_reset_core();
    int main_pair;
    int completed;
    int target;
    int base;
    load_case("short");
    set_bounds(200000);
    main_pair = longest_pair();
    if (pair_field(main_pair, 7) == 0) begin
      fail("case short has no pair with a search");
    end
    start_bench();
    commit_config(main_pair);
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    write_register(ADDR_CTRL, 32'h1);
    send_pair(main_pair);
    wait_reports(1);

    // mid-ingest, with the next pair waiting through the reset
    push_range(main_pair, 0, pair_field(main_pair, 6), 1'b0);
    wait_accepted(source_accepted + pair_field(main_pair, 6) / 2, 20000, "ingest before the reset");
    assert_core_reset();
    flush_source();
    expect_report(main_pair);
    push_range(main_pair, 0, pair_field(main_pair, 6), 1'b1);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL during the core reset");
    release_core_reset();
    check_counts(0, 0);
    wait_reports(2);
    check_counts(1, 0);

    // mid-search
    completed = pairs_completed;
    push_range(main_pair, 0, pair_field(main_pair, 6), 1'b1);
    wait_completed(completed + 1, 20000);
    wait_cycles(300);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.BUSY before the reset in mid-search");
    if (reports_done != 2 || m_rpt_tvalid === 1'b1) begin
      fail("search ended before the reset in mid-search");
    end
    assert_core_reset();
    expect_report(main_pair);
    push_range(main_pair, 0, pair_field(main_pair, 6), 1'b1);
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h1, "COMMIT during the core reset");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE during the core reset");
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS sticky bits during the core reset");
    release_core_reset();
    check_counts(0, 0);
    wait_reports(3);

    // mid-report: two beats taken, then ready rises with the reset
    @(negedge clk);
    rpt_beats_allowed = 2;
    send_pair(main_pair);
    while (!(sink_beat == 2 && m_rpt_tvalid === 1'b1)) begin
      @(negedge clk);
    end
    wait_cycles(5);
    stall_percent = 0;
    rpt_beats_allowed = -1;
    assert_core_reset();
    if (truncated_reports != 1) begin
      fail("the report in progress was not cut short by the core reset");
    end
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS sticky bits after the reset in mid-report");
    release_core_reset();
    check_counts(0, 0);
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h1, "COMMIT after the core resets");

    // the committed configuration still holds
    base = reports_done;
    target = reports_done;
    for (int p = 0; p < pair_total; p++) begin
      if (config_matches(p)) begin
        send_pair(p);
        target++;
      end
    end
    send_pair(main_pair);
    target++;
    wait_reports(target);
    check_counts(target - base, 0);
  endtask

  task automatic run_reset_axil();
    int main_pair;
    int accepted;
    int taken_edge;
    load_case("short");
    set_bounds(200000);
    main_pair = longest_pair();
    start_bench();
    commit_config(main_pair);
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    write_register(ADDR_CTRL, 32'h1);
    send_pair(main_pair);
    wait_completed(1, 20000);
    wait_cycles(100);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.BUSY before the register reset");

    // register reset alone, with a read presented through it
    @(negedge clk);
    axil_rst_n = 1'b0;
    config_committed = 1'b0;
    repeat (3) @(posedge axil_clk);
    @(negedge clk);
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    repeat (3) @(posedge axil_clk);
    @(negedge clk);
    axil_rst_n = 1'b1;
    taken_edge = -1;
    for (int i = 0; i < AXIL_WAIT_MAX && taken_edge < 0; i++) begin
      @(posedge axil_clk);
      if (s_axil_arready === 1'b1) begin
        taken_edge = i;
      end
    end
    if (taken_edge < 3) begin
      fail("read presented through the register reset never taken");
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    @(posedge axil_clk);
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE) begin
      fail($sformatf("first read after the register reset: RVALID %b, data %h", s_axil_rvalid, s_axil_rdata));
    end
    $display("read presented through the register reset taken at edge %0d of the release", taken_edge);

    // every register back to its reset value while the search goes on
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the register reset");
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after the register reset");
    expect_register(ADDR_STATUS, 32'hFFFF_F8FF, 32'h0, "STATUS after the register reset");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the register reset");
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, 32'h0, "NOISE_VAR after the register reset");
    expect_register(ADDR_P0_CFG, 32'hFFFF_FFFF, 32'h7, "P0_CFG after the register reset");
    expect_register(ADDR_P0_BEAMS, 32'hFFFF_FFFF, 32'hFFFF, "P0_BEAMS after the register reset");
    expect_register(ADDR_P1_CFG, 32'hFFFF_FFFF, 32'h7, "P1_CFG after the register reset");
    expect_register(ADDR_P1_BEAMS, 32'hFFFF_FFFF, 32'hFFFF, "P1_BEAMS after the register reset");
    expect_irq(1'b0, "after the register reset");
    if (reports_done != 0) begin
      fail("search ended before the register reset was checked");
    end

    // the search finishes with its own configuration
    wait_reports(1);
    wait_cycles(10);
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS.REPORT_SENT after the search");
    expect_irq(1'b0, "report sent with IRQ_ENABLE at its reset value");
    expect_register(ADDR_REPORT_COUNT, 32'hFFFF_FFFF, 32'h1, "REPORT_COUNT");

    // no ingest until a commit, then the complete pair waits for ENABLE
    @(negedge clk);
    expect_chan_ready_low = 1'b1;
    accepted = source_accepted;
    push_range(main_pair, 0, pair_field(main_pair, 6), 1'b1);
    wait_cycles(400);
    if (source_accepted != accepted) begin
      fail("channel beats taken with no configuration committed");
    end
    expect_report(main_pair);
    commit_config(main_pair);
    wait_completed(2, 20000);
    expect_no_report(2000, "pair complete with ENABLE low");
    expect_register(ADDR_STATUS, 32'h0000_0700, 32'h0000_0200, "STATUS with a stored pair and ENABLE low");
    write_register(ADDR_CTRL, 32'h1);
    wait_reports(2);
    check_counts(2, 0);
  endtask

  task automatic run_backpressure();
    int x;
    int y;
    int z;
    int w;
    int target;
    int completed;
    load_case("short");
    set_bounds(300000);
    watchdog_cycles = watchdog_cycles + 8 * 20000;
    start_bench();
    write_register(ADDR_CTRL, 32'h1);

    // random gaps and random ready across every pair
    gap_percent = 30;
    stall_percent = 50;
    for (int p = 0; p < pair_total; p++) begin
      send_pair(p);
    end
    wait_reports(pair_total);

    // a finished search waits for the report buffer
    x = longest_pair();
    y = other_searched_pair(x);
    z = (y + 1) % pair_total;
    for (int p = pair_total - 1; p >= 0; p--) begin
      for (int i = 0; i < 5; i++) begin
        if (pair_memory[8 * p + i] != pair_memory[8 * y + i]) begin
          z = p;
        end
      end
    end
    w = x;
    target = reports_done + 4;
    completed = pairs_completed;
    @(negedge clk);
    rpt_hold = 1'b1;
    send_pair(x);
    while (m_rpt_tvalid !== 1'b1) begin
      @(negedge clk);
    end
    send_pair(y);
    wait_completed(completed + 2, report_bound(x) + 20000);
    wait_cycles(50);
    expect_register(ADDR_STATUS, 32'h0000_0500, 32'h0000_0500, "STATUS.BUSY and REPORT_PENDING during a search behind a waiting report");

    // a commit while the report waits belongs to the next pair
    send_pair(z);
    wait_cycles(int'(report_bound(y)));
    expect_register(ADDR_STATUS, 32'h0000_0500, 32'h0000_0500, "STATUS.BUSY and REPORT_PENDING with a result waiting in the ranker");
    if (reports_done != target - 4 || sink_beat != 0) begin
      fail("report taken while the bench held m_rpt_tready low");
    end
    send_pair(w);
    wait_cycles(2000);
    if (source_queue.size() < pair_field(w, 6) - 1) begin
      fail("beats of a pair taken while the stored pair waits behind the ranker");
    end
    expect_register(ADDR_STATUS, 32'h0000_0700, 32'h0000_0700, "STATUS with a stored pair, a waiting result and a waiting report");
    @(negedge clk);
    rpt_hold = 1'b0;
    wait_reports(target);
    check_counts(target, 0);
  endtask

  task automatic run_framing();
    logic [31:0] data;
    int a;
    int b;
    int x;
    int first_length;
    int discards;
    int discards_high;
    int target;
    int base;
    logic [99:0] beat;
    load_case("short");
    set_bounds(300000);
    watchdog_cycles = watchdog_cycles + 14 * 20000;
    a = longest_pair();
    b = other_searched_pair(a);
    first_length = first_packet_length(a);
    start_bench();
    write_register(ADDR_CTRL, 32'h1);
    discards = 0;
    discards_high = 0;

    // packet without a pair start
    @(negedge clk);
    for (int k = 0; k < first_length; k++) begin
      beat = pair_beat(a, k);
      beat[98] = 1'b0;
      push_beat(beat, a, 1'b0);
    end
    target = reports_done + 1;
    send_pair(b);
    wait_reports(target);
    discards++;
    discards_high++;
    check_discards(discards, discards_high, "packet without a pair start");

    // short second point
    configure_pair(a);
    push_range(a, 0, pair_field(a, 6) - 3, 1'b0);
    @(negedge clk);
    beat = pair_beat(a, pair_field(a, 6) - 3);
    beat[96] = 1'b1;
    push_beat(beat, a, 1'b0);
    target = reports_done + 1;
    send_pair(b);
    wait_reports(target);
    discards++;
    discards_high++;
    check_discards(discards, discards_high, "short point");
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS.CHAN_ERROR after a short point");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0000, "STATUS.CHAN_ERROR cleared");

    // long second point: its tail may count as a packet of its own
    configure_pair(a);
    push_range(a, 0, pair_field(a, 6) - 1, 1'b0);
    @(negedge clk);
    beat = pair_beat(a, pair_field(a, 6) - 1);
    beat[96] = 1'b0;
    push_beat(beat, a, 1'b0);
    push_beat(beat, a, 1'b0);
    beat[96] = 1'b1;
    push_beat(beat, a, 1'b0);
    target = reports_done + 1;
    send_pair(b);
    wait_reports(target);
    discards++;
    discards_high += 2;
    check_discards(discards, discards_high, "long point");
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS.CHAN_ERROR after a long point");

    // second packet with the first one's point: its rest may count as a packet of its own
    configure_pair(a);
    push_range(a, 0, first_length, 1'b0);
    @(negedge clk);
    for (int k = 0; k < first_length; k++) begin
      beat = pair_beat(a, k);
      beat[98] = 1'b0;
      push_beat(beat, a, 1'b0);
    end
    target = reports_done + 1;
    send_pair(b);
    wait_reports(target);
    discards++;
    discards_high += 2;
    check_discards(discards, discards_high, "second packet with the same point");
    read_register(ADDR_DISCARD_COUNT, data);
    discards = int'(data);
    discards_high = discards;

    // pair start in mid-packet, in the first and in the second point
    target = reports_done + 2;
    configure_pair(a);
    push_range(a, 0, first_length / 2, 1'b0);
    send_pair(b);
    configure_pair(a);
    push_range(a, 0, first_length + (pair_field(a, 6) - first_length) / 2, 1'b0);
    send_pair(b);
    wait_reports(target);
    discards += 2;
    discards_high += 2;
    check_discards(discards, discards_high, "pair start in mid-packet");

    // pair-start slip after a core reset released between packets
    configure_pair(a);
    push_range(a, 0, first_length, 1'b0);
    wait_accepted(source_pushed, 20000, "first packet before the core reset");
    wait_cycles(10);
    assert_core_reset();
    release_core_reset();
    base = reports_done;
    push_range(a, first_length, pair_field(a, 6) - first_length, 1'b0);
    send_pair(b);
    send_pair(a);
    wait_reports(base + 2);
    check_discards(1, 1, "second packet after a core reset between packets");

    // a stored pair waits for ENABLE and is not overwritten
    write_register(ADDR_CTRL, 32'h0);
    send_pair(a);
    wait_completed(pairs_completed + 1, 20000);
    wait_cycles(4);
    @(negedge clk);
    expect_chan_ready_low = 1'b1;
    send_pair(b);
    wait_cycles(1500);
    if (source_queue.size() < pair_field(b, 6) - 1) begin
      fail("beats of the next pair taken while a complete pair waits for ENABLE");
    end
    if (reports_done != base + 2) begin
      fail("report with ENABLE low");
    end
    expect_register(ADDR_STATUS, 32'h0000_0700, 32'h0000_0200, "STATUS with a stored pair and ENABLE low");
    @(negedge clk);
    expect_chan_ready_low = 1'b0;

    // ENABLE cleared during a search: the search reports, the next pair waits
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.BUSY after ENABLE");
    write_register(ADDR_CTRL, 32'h0);
    wait_reports(base + 3);
    wait_completed(pairs_completed + 1, report_bound(a) + 20000);
    expect_no_report(2000, "pair complete after ENABLE was cleared");
    expect_register(ADDR_STATUS, 32'h0000_0700, 32'h0000_0200, "STATUS with the next pair stored");
    write_register(ADDR_CTRL, 32'h1);
    wait_reports(base + 4);
    check_counts(4, 1);

    // a commit takes effect at the edge where its BVALID rises: a pair start taken at that edge
    // keeps the previous port counts and one taken at the next clk edge gets the new ones
    x = pair_with_other_ports(a);
    if (x < 0) begin
      fail("case short has no two pairs with different port counts");
    end
    configure_pair(x);
    commit_at_pair_start(a, x, 0);
    commit_at_pair_start(x, x, 1);
    check_counts(6, 1);
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [99:0] beat;
    logic [7:0] addresses [0:6];
    logic [31:0] masks [0:6];
    int main_pair;
    int completed;
    load_case("short");
    set_bounds(200000);
    main_pair = longest_pair();
    start_bench();

    // reset values
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT reset value");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, 32'h0, "NOISE_VAR reset value");
    expect_register(ADDR_P0_CFG, 32'hFFFF_FFFF, 32'h7, "P0_CFG reset value");
    expect_register(ADDR_P0_BEAMS, 32'hFFFF_FFFF, 32'hFFFF, "P0_BEAMS reset value");
    expect_register(ADDR_P1_CFG, 32'hFFFF_FFFF, 32'h7, "P1_CFG reset value");
    expect_register(ADDR_P1_BEAMS, 32'hFFFF_FFFF, 32'hFFFF, "P1_BEAMS reset value");
    expect_register(ADDR_REPORT_COUNT, 32'hFFFF_FFFF, 32'h0, "REPORT_COUNT reset value");
    expect_register(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF, 32'h0, "DISCARD_COUNT reset value");
    expect_irq(1'b0, "after reset");

    // a commit with byte 0 not strobed does nothing
    axil_write(ADDR_COMMIT, 32'hFFFF_FFFF, 4'b1110);
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after a write without byte 0");
    write_register(ADDR_COMMIT, 32'hFFFF_FFFE);
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after a write of 0 to bit 0");
    wait_cycles(100);

    // read and write of every read-write register
    addresses = '{ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_NOISE_VAR, ADDR_P0_CFG, ADDR_P0_BEAMS, ADDR_P1_CFG, ADDR_P1_BEAMS};
    masks = '{32'h1, 32'h3, 32'h00FF_FFFF, 32'h7, 32'hFFFF, 32'h7, 32'hFFFF};
    for (int i = 0; i < 7; i++) begin
      write_register(addresses[i], 32'hFFFF_FFFF);
      expect_register(addresses[i], 32'hFFFF_FFFF, masks[i], "all ones written");
      write_register(addresses[i], 32'h0);
      expect_register(addresses[i], 32'hFFFF_FFFF, 32'h0, "zero written");
      write_register(addresses[i], 32'h5A5A_A5A5);
      expect_register(addresses[i], 32'hFFFF_FFFF, 32'h5A5A_A5A5 & masks[i], "pattern written");
      write_register(addresses[i], 32'hA5A5_5A5A);
      expect_register(addresses[i], 32'hFFFF_FFFF, 32'hA5A5_5A5A & masks[i], "inverse pattern written");
    end

    // byte strobes
    write_register(ADDR_NOISE_VAR, 32'h0012_3456);
    axil_write(ADDR_NOISE_VAR, 32'hFFAB_CDEF, 4'b0010);
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, 32'h0012_CD56, "NOISE_VAR byte 1 strobed");
    axil_write(ADDR_NOISE_VAR, 32'h0077_0000, 4'b0100);
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, 32'h0077_CD56, "NOISE_VAR byte 2 strobed");
    write_register(ADDR_P0_BEAMS, 32'h1234);
    axil_write(ADDR_P0_BEAMS, 32'hFFFF_5678, 4'b0001);
    expect_register(ADDR_P0_BEAMS, 32'hFFFF_FFFF, 32'h1278, "P0_BEAMS byte 0 strobed");
    axil_write(ADDR_P0_BEAMS, 32'h0000_9A00, 4'b0000);
    expect_register(ADDR_P0_BEAMS, 32'hFFFF_FFFF, 32'h1278, "P0_BEAMS with no strobe");
    axil_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110);
    axil_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD, 4'b1110);
    axil_write(ADDR_P0_CFG, 32'hFFFF_FFFD, 4'b1110);
    axil_write(ADDR_P1_CFG, 32'hFFFF_FFFD, 4'b1110);
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after a write without byte 0");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE after a write without byte 0");
    expect_register(ADDR_P0_CFG, 32'hFFFF_FFFF, 32'h2, "P0_CFG after a write without byte 0");
    expect_register(ADDR_P1_CFG, 32'hFFFF_FFFF, 32'h2, "P1_CFG after a write without byte 0");

    // read-only registers and unmapped addresses
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_REPORT_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(8'h30, 32'hFFFF_FFFF);
    write_register(8'h3C, 32'hFFFF_FFFF);
    write_register(8'h80, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_register(ADDR_REPORT_COUNT, 32'hFFFF_FFFF, 32'h0, "REPORT_COUNT after a write");
    expect_register(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF, 32'h0, "DISCARD_COUNT after a write");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write of ones");
    expect_register(8'h30, 32'hFFFF_FFFF, 32'h0, "unmapped 0x30");
    expect_register(8'h3C, 32'hFFFF_FFFF, 32'h0, "unmapped 0x3C");
    expect_register(8'h80, 32'hFFFF_FFFF, 32'h0, "unmapped 0x80");
    expect_register(8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFC");
    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after unmapped writes");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE after unmapped writes");
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, 32'h0077_CD56, "NOISE_VAR after unmapped writes");
    expect_register(ADDR_P0_CFG, 32'hFFFF_FFFF, 32'h2, "P0_CFG after unmapped writes");
    expect_register(ADDR_P0_BEAMS, 32'hFFFF_FFFF, 32'h1278, "P0_BEAMS after unmapped writes");
    expect_register(ADDR_P1_CFG, 32'hFFFF_FFFF, 32'h2, "P1_CFG after unmapped writes");
    expect_register(ADDR_P1_BEAMS, 32'hFFFF_FFFF, 32'h5A5A, "P1_BEAMS after unmapped writes");
    expect_irq(1'b0, "no status bit set");

    // read and write of one register in the same cycle
    axil_read_write_together(ADDR_NOISE_VAR, 32'h00AB_CDEF, data);
    if (data !== 32'h0077_CD56) begin
      fail($sformatf("read beside a write of the same register returned %h, expected the old value", data));
    end
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, 32'h00AB_CDEF, "NOISE_VAR after the write beside a read");
    axil_read(ADDR_ID, data, 3);
    if (data !== ID_VALUE) begin
      fail("ID read with RREADY held low");
    end

    // commit read-back
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    commit_config(main_pair);
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h1, "COMMIT after a commit");
    write_register(ADDR_COMMIT, 32'h0);
    expect_register(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h1, "COMMIT after a write of zero");
    write_register(ADDR_NOISE_VAR, pair_memory[8 * main_pair] ^ 32'h0000_0100);
    expect_register(ADDR_NOISE_VAR, 32'hFFFF_FFFF, pair_memory[8 * main_pair] ^ 32'h0000_0100, "staging NOISE_VAR after a commit");
    write_register(ADDR_NOISE_VAR, pair_memory[8 * main_pair]);

    // counts and sticky bits, first with the interrupt masked
    write_register(ADDR_CTRL, 32'h1);
    @(negedge clk);
    for (int k = 0; k < first_packet_length(main_pair); k++) begin
      beat = pair_beat(main_pair, k);
      beat[98] = 1'b0;
      push_beat(beat, main_pair, 1'b0);
    end
    send_pair(main_pair);
    wait_reports(1);
    wait_cycles(10);
    check_counts(1, 1);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS.REPORT_SENT after a report");
    expect_irq(1'b0, "report sent with the interrupt masked");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS after clearing CHAN_ERROR");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "REPORT_SENT with only CHAN_ERROR enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "REPORT_SENT enabled");
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after writing zero");
    axil_write(ADDR_STATUS, 32'h1, 4'b1110);
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after a write without byte 0");
    expect_irq(1'b1, "REPORT_SENT still set");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0000, "STATUS after clearing REPORT_SENT");
    expect_irq(1'b0, "REPORT_SENT cleared");

    // channel error with its interrupt
    push_range(main_pair, 0, pair_field(main_pair, 6) - 2, 1'b0);
    @(negedge clk);
    beat = pair_beat(main_pair, pair_field(main_pair, 6) - 2);
    beat[96] = 1'b1;
    push_beat(beat, main_pair, 1'b0);
    wait_accepted(source_pushed, 20000, "short pair");
    wait_cycles(50);
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS.CHAN_ERROR after a short pair");
    expect_irq(1'b0, "CHAN_ERROR with only REPORT_SENT enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "CHAN_ERROR enabled");
    expect_register(ADDR_DISCARD_COUNT, 32'hFFFF_FFFF, 32'h2, "DISCARD_COUNT after a short pair");
    write_register(ADDR_STATUS, 32'h3);
    expect_irq(1'b0, "CHAN_ERROR cleared");
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0000, "STATUS after clearing both");

    // status levels
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    write_register(ADDR_CTRL, 32'h0);
    completed = pairs_completed;
    send_pair(main_pair);
    wait_completed(completed + 1, 20000);
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0000_0703, 32'h0000_0200, "STATUS with a stored pair and ENABLE low");
    @(negedge clk);
    rpt_hold = 1'b1;
    write_register(ADDR_CTRL, 32'h1);
    expect_register(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100, "STATUS.BUSY during a search");
    while (m_rpt_tvalid !== 1'b1) begin
      @(negedge clk);
    end
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0000_0701, 32'h0000_0400, "STATUS with a report waiting");
    expect_irq(1'b0, "report waiting");
    @(negedge clk);
    rpt_hold = 1'b0;
    wait_reports(2);
    wait_cycles(10);
    expect_register(ADDR_STATUS, 32'h0000_0701, 32'h0000_0001, "STATUS after the report");
    expect_irq(1'b1, "report sent and enabled");
    check_counts(2, 2);

    // DISCARD_COUNT saturates: one-beat packets without a pair start count once each
    @(negedge clk);
    beat = pair_beat(main_pair, 0);
    beat[98] = 1'b0;
    beat[96] = 1'b1;
    for (int k = 0; k < 65536; k++) begin
      push_beat(beat, main_pair, 1'b0);
    end
    watchdog_cycles = watchdog_cycles + 100000;
    wait_accepted(source_pushed, 80000, "packets without a pair start");
    wait_cycles(20);
    check_counts(2, 16'hFFFF);
  endtask

  // run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        source_random = xorshift(32'(seed) ^ 32'h1234_5678);
        sink_random = xorshift(32'(seed) ^ 32'h8765_4321);
      end
    end
    case (test_name)
      "mixed": begin
        gap_percent = 20;
        stall_percent = 30;
      end
      default: begin
        gap_percent = 0;
        stall_percent = 0;
      end
    endcase
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    $display("run %s, clock period %0.5f ns", test_name, period_ns);

    case (test_name)
      "workload": run_workload("workload", "subband_hypothesis_cycles");
      "partial": run_workload("partial", "partial_subband_hypothesis_cycles");
      "idle": run_idle();
      "mixed": run_case("mixed");
      "restrict": run_case("restrict");
      "degenerate": run_case("degenerate");
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "regs": run_regs();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_pass();
  end

endmodule
