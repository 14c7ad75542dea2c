diff --git a/rtl/csi_chan_store.sv b/rtl/csi_chan_store.sv
index c02fee0..8bf73c2 100644
--- a/rtl/csi_chan_store.sv
+++ b/rtl/csi_chan_store.sv
@@ -129,7 +129,8 @@ module csi_chan_store
       protect <= 1'b0;
       beat_pending <= 1'b0;
       discard_step <= 2'd0;
-      chan_error_event <= 1'b0;
+      // a started error pulse keeps its second cycle
+      chan_error_event <= discard_step != 2'd0;
       power_valid <= 1'b0;
       power_complete <= 1'b0;
       pair_ready <= 1'b0;
diff --git a/rtl/csi_report_tx.sv b/rtl/csi_report_tx.sv
index 720899b..fcd88a4 100644
--- a/rtl/csi_report_tx.sv
+++ b/rtl/csi_report_tx.sv
@@ -118,10 +118,11 @@ module csi_report_tx
     end
   end
 
-  // sent event, held two cycles for the register clock
+  // Sent event, held two cycles for the register clock. A reset lets an event of the cycle before it keep
+  // its second cycle, so that the register clock samples it whatever its phase.
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      sent_q <= 1'b0;
+      sent_q <= sent_first_q;
       sent_first_q <= 1'b0;
     end else begin
       sent_q <= last_taken | sent_first_q;
