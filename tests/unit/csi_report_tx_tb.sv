module csi_report_tx_tb;
  import csi_pkg::*;

  logic              clk;
  logic              rst_n;
  logic              core_rst;
  logic              rpt_load;
  logic [63:0]       rpt_header;
  rank_entry_t [3:0] rpt_list;
  logic              rpt_full;
  logic [63:0]       m_rpt_tdata;
  logic              m_rpt_tlast;
  logic              m_rpt_tvalid;
  logic              m_rpt_tready;
  logic              report_sent_event;
  logic [15:0]       report_count;

  logic [64:0]       expected [$];
  int                errors = 0;
  int                beats = 0;
  int                reports = 0;
  int                sent_since_reset = 0;
  int                event_cycles = 0;
  int                last_beats = 0;
  int                ready_percent = 100;
  int unsigned       seed = 7;
  logic              held_valid = 1'b0;
  logic [64:0]       held_beat;
  logic              loading = 1'b1;
  logic              was_full = 1'b0;

  csi_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (core_rst)
  );

  csi_report_tx dut (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (1'b0),
    .rpt_load         (rpt_load),
    .rpt_header       (rpt_header),
    .rpt_list         (rpt_list),
    .rpt_full         (rpt_full),
    .m_rpt_tdata      (m_rpt_tdata),
    .m_rpt_tlast      (m_rpt_tlast),
    .m_rpt_tvalid     (m_rpt_tvalid),
    .m_rpt_tready     (m_rpt_tready),
    .report_sent_event(report_sent_event),
    .report_count     (report_count)
  );

  initial clk = 1'b0;

  always #5 clk = ~clk;

  function automatic int random_below(input int limit);
    seed = seed * 1103515245 + 12345;
    return int'((seed >> 8) % limit);
  endfunction

  function automatic logic [63:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // a report as the sequencer hands it over, and its five beats
  task automatic make_report();
    int count;
    logic [9:0] fields;
    count = random_below(5);
    fields = {1'(random_below(2)), 3'(count), 6'(random_below(64))};
    rpt_header = {REPORT_HEADER, 8'h00, fields, 38'h0};
    expected.push_back({1'b0, REPORT_HEADER, 8'(reports), fields, 38'h0});
    for (int index = 0; index < 4; index++) begin
      rpt_list[index] = rank_entry_t'(random_word());
      rpt_list[index].valid = index < count;
      if (index < count) begin
        expected.push_back({index == 3, 1'b1, rpt_list[index].a_code, rpt_list[index].b_code, 21'h0, rpt_list[index].score});
      end else begin
        expected.push_back({index == 3, 64'h0});
      end
    end
    reports++;
  endtask

  // drive before each rising edge and check what that edge will take
  always @(negedge clk) begin
    rpt_load = 1'b0;
    if (loading && !rpt_full && !core_rst && random_below(3) == 0) begin
      make_report();
      rpt_load = 1'b1;
    end
    m_rpt_tready = random_below(100) < ready_percent;
    #1;
    if (held_valid && (m_rpt_tvalid !== 1'b1 || {m_rpt_tlast, m_rpt_tdata} !== held_beat)) begin
      $display("ERROR beat changed under back-pressure at %0t", $time);
      errors++;
    end
    held_valid = m_rpt_tvalid & ~m_rpt_tready;
    held_beat = {m_rpt_tlast, m_rpt_tdata};
    if (m_rpt_tvalid && m_rpt_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR beat %h with none expected at %0t", m_rpt_tdata, $time);
        errors++;
      end else begin
        if ({m_rpt_tlast, m_rpt_tdata} !== expected[0]) begin
          $display("ERROR beat %h last %b, expected %h at %0t", m_rpt_tdata, m_rpt_tlast, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
        beats++;
        if (m_rpt_tlast) begin
          last_beats++;
        end
      end
    end
    if (report_sent_event) begin
      event_cycles++;
    end
    if (rpt_full && !was_full && rpt_load) begin
      $display("ERROR load while full");
      errors++;
    end
    was_full = rpt_full;
  end

  // the sent event lasts two cycles and the count follows it
  always @(posedge clk) begin
    if (!core_rst && m_rpt_tvalid && m_rpt_tready && m_rpt_tlast) begin
      sent_since_reset++;
      @(negedge clk);
      #2;
      if (report_sent_event !== 1'b1 || report_count !== 16'(sent_since_reset) || rpt_full !== 1'b0) begin
        $display("ERROR after last beat: event %b count %0d full %b", report_sent_event, report_count, rpt_full);
        errors++;
      end
      @(negedge clk);
      #2;
      if (report_sent_event !== 1'b1) begin
        $display("ERROR sent event shorter than two cycles");
        errors++;
      end
      @(negedge clk);
      #2;
      if (report_sent_event !== 1'b0) begin
        $display("ERROR sent event longer than two cycles");
        errors++;
      end
    end
  end

  task automatic run_reports(input int count, input int percent);
    int target;
    ready_percent = percent;
    target = reports + count;
    while (reports < target) begin
      @(posedge clk);
    end
    while (expected.size() != 0) begin
      @(posedge clk);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    rpt_load = 1'b0;
    m_rpt_tready = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (m_rpt_tvalid !== 1'b0 || rpt_full !== 1'b0 || report_count !== 16'd0) begin
      $display("ERROR outputs not at reset values");
      errors++;
    end

    run_reports(20, 100);
    run_reports(100, 50);
    run_reports(200, 15);
    run_reports(20, 100);

    // core reset in the middle of a report
    wait (beats % 5 == 2 && m_rpt_tvalid);
    @(negedge clk);
    loading = 1'b0;
    rst_n = 1'b0;
    ready_percent = 100;
    @(posedge clk);
    // edge 0: rst_n first seen low; a beat may still go at edge 1
    @(negedge clk);
    #2;
    @(posedge clk);
    @(negedge clk);
    #2;
    if (m_rpt_tvalid !== 1'b0) begin
      $display("ERROR tvalid high after reset edge 1");
      errors++;
    end
    @(posedge clk);
    @(negedge clk);
    #2;
    if (rpt_full !== 1'b0 || report_count !== 16'd0 || report_sent_event !== 1'b0) begin
      $display("ERROR core logic not cleared at edge 2");
      errors++;
    end
    expected.delete();
    repeat (5) @(posedge clk);
    if (m_rpt_tvalid !== 1'b0) begin
      $display("ERROR tvalid during reset");
      errors++;
    end

    // load in the first cycle after the reset ends
    @(negedge clk);
    rst_n = 1'b1;
    reports = 0;
    sent_since_reset = 0;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    #2;
    if (core_rst !== 1'b0) begin
      $display("ERROR core reset still high after release edge 1");
      errors++;
    end
    loading = 1'b1;
    run_reports(300, 60);

    repeat (4) @(posedge clk);
    if (event_cycles != 2 * last_beats) begin
      $display("ERROR %0d event cycles for %0d reports", event_cycles, last_beats);
      errors++;
    end
    if (errors == 0) begin
      $display("csi_report_tx_tb PASS %0d beats, %0d reports", beats, last_beats);
    end else begin
      $fatal(1, "csi_report_tx_tb FAIL %0d errors", errors);
    end
    $finish;
  end
endmodule
