diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -37 +37,2 @@
-    "plusargs": [
+    "plusargs": [
+      "+test=reset_events",
diff --git a/tb/csi_engine_tb.sv b/tb/csi_engine_tb.sv
--- a/tb/csi_engine_tb.sv
+++ b/tb/csi_engine_tb.sv
@@ -1667,6 +1667,156 @@
     check_counts(2, 16'hFFFF);
   endtask
 
+  // Each check of the reset_events run records a miss and goes on, so that one run names every
+  // check that misses.
+  string missed_checks[$];
+  int event_checks = 0;
+
+  function automatic string phase_name(input bit axil_edge);
+    if (axil_edge) begin
+      return "edge 0 on an axil_clk edge";
+    end
+    return "edge 0 between axil_clk edges";
+  endfunction
+
+  // leaves the bench at the falling edge before a clk edge that is, or is not, an axil_clk edge
+  task automatic align_axil(input bit axil_edge);
+    @(negedge clk);
+    if ((axil_clk === 1'b0) != axil_edge) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic clear_sticky_bits(input string check);
+    write_register(ADDR_STATUS, 32'h3);
+    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0000, {"STATUS before ", check});
+    expect_irq(1'b0, {"before ", check});
+  endtask
+
+  // IRQ_ENABLE is 3 here, so irq follows the sticky bits
+  task automatic check_sticky_bits(input logic [1:0] expected, input string check);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    @(posedge axil_clk);
+    event_checks++;
+    if (data[1:0] !== expected || irq !== |expected) begin
+      $display("MISS %s: STATUS[1:0] %b and irq %b, expected %b and %b", check, data[1:0], irq, expected, |expected);
+      missed_checks.push_back(check);
+    end else begin
+      $display("pass %s: STATUS[1:0] %b, irq %b", check, data[1:0], irq);
+    end
+  endtask
+
+  // the last report beat waits with m_rpt_tready low until rst_n is sampled low at edge 0; ready then
+  // rises for edge 1, where the beat is still taken, or for edge 2, where m_rpt_tvalid is already low
+  task automatic report_at_core_reset(input int p, input bit axil_edge, input bit taken);
+    expected_report_t shape;
+    string check;
+    int done;
+    if (taken) begin
+      check = {"REPORT_SENT, last report beat taken at edge 1 of a core reset, ", phase_name(axil_edge)};
+    end else begin
+      check = {"REPORT_SENT clear, last report beat not taken at edge 1 of a core reset, ", phase_name(axil_edge)};
+    end
+    clear_sticky_bits(check);
+    @(negedge clk);
+    rpt_beats_allowed = $size(shape.beats) - 1;
+    send_pair(p);
+    while (!(sink_beat == $size(shape.beats) - 1 && m_rpt_tvalid === 1'b1)) begin
+      @(negedge clk);
+    end
+    wait_cycles(5);
+    if (m_rpt_tvalid !== 1'b1 || m_rpt_tlast !== 1'b1) begin
+      fail($sformatf("%s: the waiting last beat shows TVALID %b and TLAST %b", check, m_rpt_tvalid, m_rpt_tlast));
+    end
+
+    align_axil(axil_edge);
+    rst_n = 1'b0;
+    done = reports_done;
+    if (taken) begin
+      rpt_beats_allowed = -1;
+    end
+    @(negedge clk);
+    rpt_beats_allowed = -1;
+    @(negedge clk);
+    if (reports_done != done + int'(taken)) begin
+      fail($sformatf("%s: %0d reports ended by edge 1, expected %0d", check, reports_done - done, int'(taken)));
+    end
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(40);
+    check_sticky_bits({1'b0, taken}, check);
+  endtask
+
+  // 20 beats of a pair are in the store when a pair start is taken at edge 0, so the ingest discards
+  // the pair at edge 1; a pair start that carries TLAST is discarded at the same edge
+  task automatic discard_at_core_reset(input int p, input bit axil_edge, input bit start_last);
+    logic [99:0] beat;
+    string check;
+    longint first_edge;
+    if (start_last) begin
+      check = {"CHAN_ERROR, pair start with TLAST taken at edge 0 of a core reset in mid-pair, ", phase_name(axil_edge)};
+    end else begin
+      check = {"CHAN_ERROR, pair start taken at edge 0 of a core reset in mid-pair, ", phase_name(axil_edge)};
+    end
+    clear_sticky_bits(check);
+    push_range(p, 0, 20, 1'b0);
+    wait_accepted(source_pushed, 20000, check);
+    wait_cycles(5);
+
+    // a beat queued at a falling edge is presented at the next clk edge and taken at the one after
+    beat = pair_beat(p, 0);
+    beat[96] = start_last;
+    align_axil(!axil_edge);
+    push_beat(beat, p, 1'b0);
+    @(negedge clk);
+    rst_n = 1'b0;
+    first_edge = cycle;
+    @(negedge clk);
+    if (start_taken_cycle != first_edge) begin
+      fail($sformatf("%s: the pair start was taken at edge %0d, the reset's edge 0 is %0d", check, start_taken_cycle, first_edge));
+    end
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(40);
+    check_sticky_bits(2'b10, check);
+  endtask
+
+  task automatic run_reset_events();
+    int main_pair;
+    string misses;
+    load_case("short");
+    set_bounds(200000);
+    main_pair = longest_pair();
+    start_bench();
+    commit_config(main_pair);
+    write_register(ADDR_IRQ_ENABLE, 32'h3);
+    write_register(ADDR_CTRL, 32'h1);
+
+    // report sent at the reset's first edges
+    report_at_core_reset(main_pair, 1'b1, 1'b1);
+    report_at_core_reset(main_pair, 1'b0, 1'b1);
+    report_at_core_reset(main_pair, 1'b1, 1'b0);
+    report_at_core_reset(main_pair, 1'b0, 1'b0);
+
+    // pair discarded at the reset's first edges
+    discard_at_core_reset(main_pair, 1'b1, 1'b0);
+    discard_at_core_reset(main_pair, 1'b0, 1'b0);
+    discard_at_core_reset(main_pair, 1'b1, 1'b1);
+    discard_at_core_reset(main_pair, 1'b0, 1'b1);
+
+    // the engine still reports
+    send_pair(main_pair);
+    wait_reports(reports_done + 1);
+    if (missed_checks.size() != 0) begin
+      misses = missed_checks[0];
+      for (int i = 1; i < missed_checks.size(); i++) begin
+        misses = {misses, "; ", missed_checks[i]};
+      end
+      fail($sformatf("%0d of %0d checks missed: %s", missed_checks.size(), event_checks, misses));
+    end
+  endtask
+
   // run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1704,6 +1854,7 @@
       "backpressure": run_backpressure();
       "framing": run_framing();
       "regs": run_regs();
+      "reset_events": run_reset_events();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     finish_pass();
