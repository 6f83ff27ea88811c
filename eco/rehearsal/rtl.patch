Rehearsal of a metal-only ECO on release 1.2 of outline A. No release
applies this patch.

STATUS[31] becomes ACCEPTS_LOST: set when an accept is dropped on overflow,
cleared by a write of STATUS with bit 31 and its byte strobe set.

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -237,12 +237,13 @@
   logic [31:0] timeout_value;
   logic [31:0] quality_value;
   logic [31:0] status_value;
+  logic        accepts_lost;
 
   assign control_value = {27'd0, cfg_group_enable};
   assign window_value = {8'd0, cfg_window_after, 8'd0, cfg_window_before};
   assign timeout_value = {20'd0, cfg_timeout};
   assign quality_value = {28'd0, cfg_quality_min};
-  assign status_value = {1'b0, slot_free, 3'd0, queue_count, 3'd0, lane_recovery};
+  assign status_value = {accepts_lost, slot_free, 3'd0, queue_count, 3'd0, lane_recovery};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -308,6 +309,22 @@
     end
   end
 
+  // sticky drop flag
+  // A drop in the cycle of a clear wins, so that no drop goes unseen.
+  logic status_clear;
+
+  assign status_clear = perform && access_write && hit_status && access_strobe[3] && access_data[31];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      accepts_lost <= 1'b0;
+    end else if (dropped_seen) begin
+      accepts_lost <= 1'b1;
+    end else if (status_clear) begin
+      accepts_lost <= 1'b0;
+    end
+  end
+
   always_comb begin
     increment[0] = {1'b0, candidate_seen};
     increment[1] = {1'b0, ignored_seen};
