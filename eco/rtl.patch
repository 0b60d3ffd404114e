diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-25 12:01:17.873139248 +0000
+++ b/rtl/ahb_slave.sv	2026-12-25 12:01:36.356324236 +0000
@@ -3,6 +3,8 @@
 module ahb_slave (
     input  logic        hclk,
     input  logic        rst,
+    input  logic        rst_early,
+    input  logic        rst_middle,
 
     input  logic        hsel,
     // Address bits 1:0 and htrans[0] go unused, because every transfer is
@@ -45,6 +47,9 @@
     logic        acknowledge_seen;
     logic        core_reset_seen;
     logic        irq_seen;
+    logic        settled;
+    logic        pending;
+    logic        error_first;
 
     // Synchronize core signals
     sync_2ff u_acknowledge_sync (
@@ -66,8 +71,9 @@
     );
 
     // Capture the address phase
-    // These registers have no reset, so a transfer taken while the slave is
-    // in reset is kept and served once the reset ends.
+    // These registers have no reset, so a transfer taken after rst_early has
+    // released, while rst is still asserted, is kept and served once rst
+    // ends.
     assign take = hsel && htrans[1] && hready;
     assign data_phase_next = hready ? (hsel && htrans[1]) : data_phase;
 
@@ -88,7 +94,7 @@
     // by the core exactly once, but its answer is lost, so it ends in ERROR.
     assign waiting = data_phase && !hreadyout && !hresp && !request;
     assign refuse  = waiting && (issued || !phase_word || core_reset_seen);
-    assign raise   = !rst && waiting && !refuse && !acknowledge_seen;
+    assign raise   = !rst && !rst_early && waiting && !refuse && !acknowledge_seen;
     assign finish  = !rst && request && acknowledge_seen;
 
     // Mark a request raised for this transfer
@@ -120,11 +126,27 @@
         end
     end
 
+    // Classify the data phase under the early reset
+    // After three edges of rst_early no data phase can still be waiting,
+    // because the first two edges end it with ERROR. The response is then
+    // forced idle, which also clears an unknown power-up state.
+    assign settled     = rst_early && rst_middle && rst;
+    assign pending     = data_phase && !hreadyout && !hresp;
+    assign error_first = data_phase && !hreadyout && hresp;
+
     // Drive the bus response
+    // Under rst_early a transfer gets ERROR at once and a waiting data phase
+    // ends with ERROR, so hreadyout returns to 1 whatever the power-up state.
     // An ERROR response that has begun takes its second cycle even in reset,
     // because the master may already have dropped its next transfer.
     always_ff @(posedge hclk) begin
-        if (rst && data_phase && !hreadyout && hresp) begin
+        if (rst_early && take) begin
+            hreadyout <= 1'b0;
+            hresp     <= 1'b1;
+        end else if (rst_early) begin
+            hreadyout <= settled || !pending;
+            hresp     <= (pending && !settled) || error_first;
+        end else if (rst && data_phase && !hreadyout && hresp) begin
             hreadyout <= 1'b1;
         end else if (rst) begin
             hreadyout <= !data_phase_next;
diff -ruN a/rtl/flycatcher_dpd.sv b/rtl/flycatcher_dpd.sv
--- a/rtl/flycatcher_dpd.sv	2026-12-25 12:01:17.873503740 +0000
+++ b/rtl/flycatcher_dpd.sv	2026-12-25 12:01:41.029641005 +0000
@@ -49,6 +49,8 @@
 
     logic        core_rst;
     logic        host_rst;
+    logic        host_rst_early;
+    logic        host_rst_middle;
     logic [3:0]  rx_clk;
     logic [3:0]  rx_rst_n;
     logic [3:0]  rx_rst;
@@ -136,17 +138,21 @@
 
     // Synchronize the core and fabric resets
     reset_sync u_core_reset (
-        .clk       (core_clk),
-        .rst_n_in  (core_rst_n),
-        .scan_mode (scan_mode),
-        .rst       (core_rst)
+        .clk        (core_clk),
+        .rst_n_in   (core_rst_n),
+        .scan_mode  (scan_mode),
+        .rst        (core_rst),
+        .rst_early  (),
+        .rst_middle ()
     );
 
     reset_sync u_host_reset (
-        .clk       (hclk),
-        .rst_n_in  (hresetn),
-        .scan_mode (scan_mode),
-        .rst       (host_rst)
+        .clk        (hclk),
+        .rst_n_in   (hresetn),
+        .scan_mode  (scan_mode),
+        .rst        (host_rst),
+        .rst_early  (host_rst_early),
+        .rst_middle (host_rst_middle)
     );
 
     // Gather the lane ports
@@ -177,10 +183,12 @@
         /* verilator lint_on UNUSEDSIGNAL */
 
         reset_sync u_rx_reset (
-            .clk       (rx_clk[k]),
-            .rst_n_in  (rx_rst_n[k]),
-            .scan_mode (scan_mode),
-            .rst       (rx_rst[k])
+            .clk        (rx_clk[k]),
+            .rst_n_in   (rx_rst_n[k]),
+            .scan_mode  (scan_mode),
+            .rst        (rx_rst[k]),
+            .rst_early  (),
+            .rst_middle ()
         );
 
         lane_rx u_lane_rx (
@@ -418,6 +426,8 @@
     ahb_slave u_ahb_slave (
         .hclk            (hclk),
         .rst             (host_rst),
+        .rst_early       (host_rst_early),
+        .rst_middle      (host_rst_middle),
         .hsel            (hsel),
         .haddr           (haddr),
         .htrans          (htrans),
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv	2026-12-25 12:01:17.873934987 +0000
+++ b/rtl/reset_sync.sv	2026-12-25 12:01:24.449555943 +0000
@@ -4,7 +4,9 @@
     input  logic clk,
     input  logic rst_n_in,
     input  logic scan_mode,
-    output logic rst
+    output logic rst,
+    output logic rst_early,
+    output logic rst_middle
 );
 
     logic [1:0] assert_pair;
@@ -34,4 +36,10 @@
 
     assign rst = timed_pair[1];
 
+    // Show the reset ahead of its timed copy
+    // rst_early asserts with the input and releases on the pair's second
+    // stage, two edges ahead of rst. rst_middle lies one edge behind it.
+    assign rst_early  = !released;
+    assign rst_middle = timed_pair[0];
+
 endmodule
