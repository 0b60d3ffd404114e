diff -ruN a/rtl/flycatcher_dpd.sv b/rtl/flycatcher_dpd.sv
--- a/rtl/flycatcher_dpd.sv	2026-12-27 14:53:06.412284129 +0000
+++ b/rtl/flycatcher_dpd.sv	2026-12-27 14:53:06.418090447 +0000
@@ -360,8 +360,8 @@
         .busy               (train_busy),
         .done               (train_done),
         .saturated          (train_saturated),
-        .peak0              (train_peak0),
-        .peak1              (train_peak1),
+        .peak_tap0          (train_peak0),
+        .peak_tap1          (train_peak1),
         .passes_done        (train_passes_done),
         .error_power        (train_error_power),
         .coef               (train_coef),
diff -ruN a/rtl/trainer.sv b/rtl/trainer.sv
--- a/rtl/trainer.sv	2026-12-27 14:53:06.412727739 +0000
+++ b/rtl/trainer.sv	2026-12-27 14:53:06.418424131 +0000
@@ -20,8 +20,8 @@
     output logic         busy,
     output logic         done,
     output logic         saturated,
-    output logic [1:0]   peak0,
-    output logic [1:0]   peak1,
+    output logic [1:0]   peak_tap0,
+    output logic [1:0]   peak_tap1,
     output logic [3:0]   passes_done,
     output logic [31:0]  error_power,
     output logic [255:0] coef,
@@ -172,6 +172,10 @@
     logic [16:0]        rounded_im;
     logic [16:0]        stage_magnitude;
     logic [16:0]        peak_magnitude [2];
+    logic [1:0]         peak0;
+    logic [1:0]         peak1;
+    logic               peak_found;
+    logic [1:0]         peak1_next;
     logic [31:0]        coefficient [2][TAPS];
 
     // Saturate to a signed width
@@ -804,13 +808,17 @@
         end
     end
 
+    // Walk the peak tap of each phase
+    assign peak_found = stage_valid && ((stage_tap == 2'd0) || (stage_magnitude > peak_magnitude[stage_phase]));
+    assign peak1_next = (peak_found && stage_phase) ? stage_tap : peak1;
+
     always_ff @(posedge clk) begin
         if (rst) begin
             peak0             <= 2'd0;
             peak1             <= 2'd0;
             peak_magnitude[0] <= 17'd0;
             peak_magnitude[1] <= 17'd0;
-        end else if (stage_valid && ((stage_tap == 2'd0) || (stage_magnitude > peak_magnitude[stage_phase]))) begin
+        end else if (peak_found) begin
             peak_magnitude[stage_phase] <= stage_magnitude;
             if (stage_phase) begin
                 peak1 <= stage_tap;
@@ -820,6 +828,19 @@
         end
     end
 
+    // Show the peak taps once the walk has seen every tap
+    // The last stage is the last tap of phase 1, so phase 1 takes the
+    // walk's next value and phase 0 its held one.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            peak_tap0 <= 2'd0;
+            peak_tap1 <= 2'd0;
+        end else if (stage_last) begin
+            peak_tap0 <= peak0;
+            peak_tap1 <= peak1_next;
+        end
+    end
+
     // Lay out the coefficients as a profile word
     always_comb begin
         coef = 256'd0;
