# ============================================================================
# reset_order.patch  Register crossing that takes resets in any order
# ============================================================================

diff --git a/rtl/host/host_regs.sv b/rtl/host/host_regs.sv
--- a/rtl/host/host_regs.sv
+++ b/rtl/host/host_regs.sv
@@ -120,21 +120,30 @@
   logic        ack_error;
 
   // A reply that comes after its time-out leaves the toggles unequal until
-  // it arrives, and requests meanwhile are refused
+  // it arrives, and requests meanwhile are refused. Nothing is sent while the
+  // core side is in reset.
   assign crossing_free = request_toggle == answer_toggle_core;
-  assign send          = reg_req_valid && !waiting && host_running_core && crossing_free;
+  assign send          = reg_req_valid && !waiting && host_running_core && crossing_free && core_reset_n;
   assign refuse        = reg_req_valid && !waiting && !(host_running_core && crossing_free);
   assign answered      = waiting && crossing_free;
   assign timed_out     = waiting && !crossing_free && (32'(wait_cycles) == TIMEOUT_CYCLES - 1);
 
+  // The request toggle keeps no reset. A core reset leaves it as it is, so
+  // that the host side, which starts an access on a difference between the
+  // two toggles, sees no request that the core side did not send, whatever
+  // the order of the resets and whatever the toggles' power-up values.
+  always_ff @(posedge core_clk) begin
+    if (send) begin
+      request_toggle <= !request_toggle;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      request_toggle <= 1'b0;
       waiting        <= 1'b0;
       wait_cycles    <= '0;
     end else begin
       if (send) begin
-        request_toggle <= !request_toggle;
         waiting        <= 1'b1;
       end else if (answered || timed_out) begin
         waiting <= 1'b0;
@@ -144,7 +153,7 @@
   end
 
   // Request fields keep no reset, so a core reset in mid-access leaves the
-  // host side a request that is whole, if repeated
+  // host side a request that is whole
   always_ff @(posedge core_clk) begin
     if (send) begin
       request_write <= reg_req_write;
@@ -205,10 +214,22 @@
   logic [TX_QUEUES-1:0][3:0]   ring_log2;
   logic [TX_QUEUES-1:0][15:0]  weight;
 
+  // The host side takes requests one edge after its reset ends. Until then
+  // the answer toggle follows the request toggle, which the synchronizer
+  // gives whole only from the host clock's second edge on, even when the
+  // reset pin was released before the host clock started.
+  logic host_armed;
+  logic host_live;
+
+  always_ff @(posedge host_clk) begin
+    host_armed <= host_reset_n;
+  end
+
+  assign host_live    = host_reset_n && host_armed;
   assign access_start = (request_toggle_host != answer_toggle) && !access_busy;
 
   always_ff @(posedge host_clk) begin
-    if (!host_reset_n) begin
+    if (!host_live) begin
       access_busy   <= 1'b0;
       access_decode <= 1'b0;
       access_result <= 1'b0;
@@ -266,8 +287,15 @@
   // Answer, with the toggle flipped a cycle after its fields settle. While
   // the host side is in reset it answers every request with an error.
   always_ff @(posedge host_clk) begin
-    if (!host_reset_n) begin
+    if (!host_live) begin
       answer_toggle <= request_toggle_host;
+    end else if (access_result) begin
+      answer_toggle <= !answer_toggle;
+    end
+  end
+
+  always_ff @(posedge host_clk) begin
+    if (!host_reset_n) begin
       answer_rdata  <= '0;
       answer_error  <= 1'b1;
     end else begin
@@ -281,9 +309,6 @@
           answer_rdata <= read_queue_value;
         end
       end
-      if (access_result) begin
-        answer_toggle <= !answer_toggle;
-      end
     end
   end
 
