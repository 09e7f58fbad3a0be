# ============================================================================
# stopped_host.patch  Partition flush held while its host is in reset
# ============================================================================

diff --git a/rtl/host/host_regs.sv b/rtl/host/host_regs.sv
index 111e020..1988169 100644
--- a/rtl/host/host_regs.sv
+++ b/rtl/host/host_regs.sv
@@ -19,6 +19,9 @@ module host_regs
   output logic [31:0]                 reg_ack_rdata,
   output logic                        reg_ack_error,
 
+  // Host reset state (core_clk)
+  output logic                        host_running,
+
   // Statistics events (host_clk)
   input  logic                        rx_host_frame,
   input  logic                        event_db_error,
@@ -98,6 +101,8 @@ module host_regs
     .data_out (host_running_core)
   );
 
+  assign host_running = host_running_core;
+
   // ==========================================================================
   // Core side
   // ==========================================================================
diff --git a/rtl/host/mhfe_host.sv b/rtl/host/mhfe_host.sv
index 83b41d4..3d75945 100644
--- a/rtl/host/mhfe_host.sv
+++ b/rtl/host/mhfe_host.sv
@@ -100,6 +100,7 @@ module mhfe_host
 
   logic core_reset_n;
   logic host_reset_n;
+  logic host_running_core;
 
   reset_sync u_core_reset (
     .clock         (core_clk),
@@ -314,6 +315,7 @@ module mhfe_host
     .host_clk            (host_clk),
     .core_reset_n        (core_reset_n),
     .host_reset_n        (host_reset_n),
+    .host_running_core   (host_running_core),
     .scan_en             (scan_en),
     .tx_write_valid      (tx_write_valid),
     .tx_write_data       (tx_write_data),
@@ -343,6 +345,7 @@ module mhfe_host
     .host_clk           (host_clk),
     .core_reset_n       (core_reset_n),
     .host_reset_n       (host_reset_n),
+    .host_running_core  (host_running_core),
     .scan_en            (scan_en),
     .rx_frame_valid     (rx_frame_valid),
     .rx_frame_data      (rx_frame_data),
@@ -377,6 +380,7 @@ module mhfe_host
     .reg_ack_valid     (reg_ack_valid),
     .reg_ack_rdata     (reg_ack_rdata),
     .reg_ack_error     (reg_ack_error),
+    .host_running      (host_running_core),
     .rx_host_frame     (rx_host_frame),
     .event_db_error    (event_db_error),
     .event_cpl_error   (event_cpl_error),
diff --git a/rtl/host/rx_fifo.sv b/rtl/host/rx_fifo.sv
index 979bbce..0968e59 100644
--- a/rtl/host/rx_fifo.sv
+++ b/rtl/host/rx_fifo.sv
@@ -9,6 +9,7 @@ module rx_fifo
   input  logic                 host_clk,
   input  logic                 core_reset_n,
   input  logic                 host_reset_n,
+  input  logic                 host_running_core,
   input  logic                 scan_en,
 
   // Write side from the receive buffer (core_clk)
@@ -88,7 +89,7 @@ module rx_fifo
     .reset_n              (core_reset_n),
     .partner_request      (host_request),
     .partner_acknowledge  (host_acknowledge),
-    .port_acknowledge     (flush_ack_in),
+    .port_acknowledge     (flush_ack_in & host_running_core),
     .partner_pointer_zero (freed_synced == 7'd0),
     .flushing             (core_flushing),
     .active               (core_active)
diff --git a/rtl/host/tx_frame_fifo.sv b/rtl/host/tx_frame_fifo.sv
index 664e817..bb7bd8c 100644
--- a/rtl/host/tx_frame_fifo.sv
+++ b/rtl/host/tx_frame_fifo.sv
@@ -9,6 +9,7 @@ module tx_frame_fifo
   input  logic                 host_clk,
   input  logic                 core_reset_n,
   input  logic                 host_reset_n,
+  input  logic                 host_running_core,
   input  logic                 scan_en,
 
   // Write side from the DMA engine (host_clk)
@@ -254,7 +255,7 @@ module tx_frame_fifo
     .reset_n              (core_reset_n),
     .partner_request      (host_request),
     .partner_acknowledge  (host_acknowledge),
-    .port_acknowledge     (flush_ack_in),
+    .port_acknowledge     (flush_ack_in & host_running_core),
     .partner_pointer_zero (commit_synced == 8'd0),
     .flushing             (core_flushing),
     .active               (core_active)
