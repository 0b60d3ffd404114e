diff -ruN a/rtl/drive_fir.sv b/rtl/drive_fir.sv
--- a/rtl/drive_fir.sv	2026-12-26 21:59:10.012472210 +0000
+++ b/rtl/drive_fir.sv	2026-12-26 21:59:10.167045889 +0000
@@ -17,7 +17,8 @@
 
     output logic         dac_valid,
     output logic [55:0]  dac_data,
-    output logic         pulse_start_out
+    output logic         pulse_start_out,
+    output logic         dac_clip
 );
 
     localparam int SAMPLE_WIDTH  = 12;
@@ -87,6 +88,8 @@
     logic signed [SUM_WIDTH-1:0]    sum_im      [2];
     logic [OUTPUT_WIDTH-1:0]        result_i    [2];
     logic [OUTPUT_WIDTH-1:0]        result_q    [2];
+    logic                           clip_i      [2];
+    logic                           clip_q      [2];
 
     // Round half up and saturate
     function automatic logic [OUTPUT_WIDTH-1:0] round_saturate(input logic signed [SUM_WIDTH-1:0] sum);
@@ -100,6 +103,13 @@
         return rounded[OUTPUT_WIDTH-1:0];
     endfunction
 
+    // Tell whether the rounding clips
+    function automatic logic clipped(input logic signed [SUM_WIDTH-1:0] sum);
+        logic signed [ROUND_WIDTH-1:0] rounded;
+        rounded = ROUND_WIDTH'($signed(sum[SUM_WIDTH-1:ROUND_SHIFT])) + ROUND_WIDTH'(sum[ROUND_SHIFT-1]);
+        return (rounded > OUTPUT_MAX) || (rounded < OUTPUT_MIN);
+    endfunction
+
     // Edge 0: capture the sequencer port
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -318,6 +328,19 @@
         end
     end
 
+    // Edge 9: flag the clipped parts
+    // The flags have no reset. A core reset of the minimum length clears the
+    // coefficients and holds the input invalid, so the sums are zero before
+    // it ends and no flag is set until the first sample taken after it.
+    always_ff @(posedge clk) begin
+        for (int p = 0; p < 2; p++) begin
+            clip_i[p] <= clipped(sum_re[p]);
+            clip_q[p] <= clipped(sum_im[p]);
+        end
+    end
+
+    assign dac_clip = clip_i[0] || clip_q[0] || clip_i[1] || clip_q[1];
+
     // Edge 10: drive the DAC port
     // The output stays at zero until the first sample taken after reset
     // arrives, and then runs every cycle, invalid input cycles included.
diff -ruN a/rtl/flycatcher_dpd.sv b/rtl/flycatcher_dpd.sv
--- a/rtl/flycatcher_dpd.sv	2026-12-26 21:59:10.012569031 +0000
+++ b/rtl/flycatcher_dpd.sv	2026-12-26 21:59:10.167603923 +0000
@@ -73,6 +73,7 @@
     logic [5:0]   prof_rd_addr;
     logic [255:0] prof_rd_data;
     logic         pulse_start;
+    logic         dac_clip;
 
     logic         host_cmd_valid;
     logic         host_cmd_store;
@@ -282,7 +283,8 @@
         .prof_rd_data    (prof_rd_data),
         .dac_valid       (dac_valid),
         .dac_data        (dac_data),
-        .pulse_start_out (pulse_start)
+        .pulse_start_out (pulse_start),
+        .dac_clip        (dac_clip)
     );
 
     // Store the profiles
@@ -395,6 +397,7 @@
         .lane_in_reset      (lane_in_reset),
         .aligned            (aligned),
         .align_error        (align_error),
+        .dac_clip           (dac_clip),
         .host_cmd_valid     (host_cmd_valid),
         .host_cmd_store     (host_cmd_store),
         .host_cmd_profile   (host_cmd_profile),
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv	2026-12-26 21:59:10.012935106 +0000
+++ b/rtl/regs.sv	2026-12-26 21:59:10.167400332 +0000
@@ -20,6 +20,7 @@
     input  logic [3:0]   lane_in_reset,
     input  logic         aligned,
     input  logic         align_error,
+    input  logic         dac_clip,
 
     output logic         host_cmd_valid,
     output logic         host_cmd_store,
@@ -108,10 +109,10 @@
     logic accept_write;
     logic block_read;
 
-    logic [4:0]  irq_status;
-    logic [4:0]  irq_enable;
-    logic [4:0]  irq_events;
-    logic [4:0]  irq_clear;
+    logic [5:0]  irq_status;
+    logic [5:0]  irq_enable;
+    logic [5:0]  irq_events;
+    logic [5:0]  irq_clear;
     logic [15:0] align_errors;
     logic [7:0]  stage_write;
     logic [7:0]  stage_clock;
@@ -232,18 +233,18 @@
 
     // Collect interrupt events
     // An event in the same cycle as a clearing write wins, so no event is lost.
-    assign irq_events = {align_error, host_cmd_done, train_done_pulse, record_error_pulse, record_done_pulse};
-    assign irq_clear  = (accept_write && select_irq_status) ? access_wdata[4:0] : 5'd0;
+    assign irq_events = {dac_clip, align_error, host_cmd_done, train_done_pulse, record_error_pulse, record_done_pulse};
+    assign irq_clear  = (accept_write && select_irq_status) ? access_wdata[5:0] : 6'd0;
 
     always_ff @(posedge clk) begin
         if (rst) begin
-            irq_status <= 5'd0;
-            irq_enable <= 5'd0;
+            irq_status <= 6'd0;
+            irq_enable <= 6'd0;
             irq_level  <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_events;
             if (accept_write && select_irq_enable) begin
-                irq_enable <= access_wdata[4:0];
+                irq_enable <= access_wdata[5:0];
             end
             irq_level <= |(irq_status & irq_enable);
         end
@@ -377,10 +378,10 @@
             read_mux = {26'd0, 2'(MAIN_TAP), 1'b0, 3'(TAPS)};
         end
         if (select_irq_status) begin
-            read_mux = {27'd0, irq_status};
+            read_mux = {26'd0, irq_status};
         end
         if (select_irq_enable) begin
-            read_mux = {27'd0, irq_enable};
+            read_mux = {26'd0, irq_enable};
         end
         if (select_lane_status) begin
             read_mux = {20'd0, lane_in_reset, 3'd0, aligned, lane_ready};
