diff -ruN a/tb/dpd_model_pkg.sv b/tb/dpd_model_pkg.sv
--- a/tb/dpd_model_pkg.sv	2026-12-26 23:14:03.466512196 +0000
+++ b/tb/dpd_model_pkg.sv	2026-12-26 23:14:03.470326538 +0000
@@ -171,6 +171,12 @@
     // Set by step() on a boundary cycle
     bit boundary;
 
+    // Set by step(): each part rounded before saturation, and whether any
+    // part of the word clips
+    longint rounded_i [2];
+    longint rounded_q [2];
+    bit clipped;
+
     bit previous_valid;
     bit [5:0] previous_profile;
     longint history_i [MAX_TAPS];
@@ -189,6 +195,9 @@
     function void reset();
       coefficients = '0;
       boundary = 0;
+      clipped = 0;
+      rounded_i = '{0, 0};
+      rounded_q = '{0, 0};
       previous_valid = 0;
       previous_profile = '0;
       for (int k = 0; k < MAX_TAPS; k++) begin
@@ -210,6 +219,8 @@
       longint coefficient_i;
       longint coefficient_q;
 
+      clipped = 0;
+
       // Detect pulse boundary
       boundary = valid && (!previous_valid || profile != previous_profile);
       if (boundary)
@@ -239,9 +250,13 @@
           sum_q += coefficient_i * history_q[k] + coefficient_q * history_i[k];
         end
 
-        // Round and saturate
-        sum_i = saturate((sum_i + (longint'(1) <<< 13)) >>> 14, 14);
-        sum_q = saturate((sum_q + (longint'(1) <<< 13)) >>> 14, 14);
+        // Round, flag a clip and saturate
+        rounded_i[phase] = (sum_i + (longint'(1) <<< 13)) >>> 14;
+        rounded_q[phase] = (sum_q + (longint'(1) <<< 13)) >>> 14;
+        sum_i = saturate(rounded_i[phase], 14);
+        sum_q = saturate(rounded_q[phase], 14);
+        if (sum_i != rounded_i[phase] || sum_q != rounded_q[phase])
+          clipped = 1;
         result[28 * phase +: 14] = sum_i[13:0];
         result[28 * phase + 14 +: 14] = sum_q[13:0];
       end
diff -ruN a/tb/drive_checker.sv b/tb/drive_checker.sv
--- a/tb/drive_checker.sv	2026-12-26 23:14:03.466629876 +0000
+++ b/tb/drive_checker.sv	2026-12-26 23:14:03.470441043 +0000
@@ -35,8 +35,9 @@
   fir_model    model;
   bit          running = 0;
 
-  // Input cycle count
+  // Input cycle count and the time of its edge
   longint      cycle = 0;
+  realtime     cycle_time = 0.0;
   bit [55:0]   outputs[HISTORY];
   longint      boundaries[$];
   bit          previous_valid = 0;
@@ -90,6 +91,19 @@
   longint      probe_input = -1;
   int          probe_latency = -1;
 
+  // Clipped words and IRQ_STATUS bit 5
+  // A clipped word sets the bit at the edge at which the DAC port register
+  // takes it, its input cycle plus the drive latency. recent_clips keeps the
+  // input cycles of clipped words for CLIP_MEMORY cycles. After a clearing
+  // write, clip_after_first and clip_after_last hold the input cycle of the
+  // first clipped word that lands after the earliest and after the latest
+  // edge at which the write may act, or -1.
+  localparam int CLIP_MEMORY = 512;
+  longint      recent_clips[$];
+  longint      clipped_words = 0;
+  longint      clip_after_first = -1;
+  longint      clip_after_last = -1;
+
   // Report a failure and keep the first
   function automatic void report(string message);
     if (first_error == "") begin
@@ -382,6 +396,7 @@
     int        index;
 
     cycle++;
+    cycle_time = $realtime;
     index = int'(cycle % HISTORY);
 
     // Track the reset port
@@ -413,8 +428,12 @@
       end
 
       // Restart the model on reset
+      // The reset also clears IRQ_STATUS bit 5.
       if (!core_rst_n) begin
         model.reset();
+        recent_clips.delete();
+        clip_after_first = -1;
+        clip_after_last = -1;
         previous_valid = 0;
         close_pulse();
         last_valid = -1;
@@ -459,6 +478,16 @@
         if (valid)
           previous_profile = seq_profile;
         outputs[index] = model.step(valid, seq_profile, seq_data);
+        if (model.clipped) begin
+          recent_clips.push_back(cycle);
+          clipped_words++;
+          if (clip_after_first < 0)
+            clip_after_first = cycle;
+          if (clip_after_last < 0)
+            clip_after_last = cycle;
+        end
+        while (recent_clips.size() > 0 && recent_clips[0] < cycle - CLIP_MEMORY)
+          void'(recent_clips.pop_front());
         input_profiles[index] = seq_profile;
         segments[index] = segment;
         if (valid)
@@ -477,6 +506,46 @@
     end
   end
 
+  // Note a clearing write of IRQ_STATUS bit 5
+  // The write acts at an edge after first and at or before last. A write
+  // whose edge is known gives the edge before it as both bounds.
+  function automatic void note_clear(longint first, longint last);
+    clip_after_first = -1;
+    clip_after_last = -1;
+    if (recent_clips.size() > 0 && latency < 0) begin
+      report("IRQ_STATUS bit 5 cleared near clipped words before the drive latency was measured");
+      mismatches++;
+      return;
+    end
+    foreach (recent_clips[index]) begin
+      if (clip_after_first < 0 && recent_clips[index] + latency > first)
+        clip_after_first = recent_clips[index];
+      if (clip_after_last < 0 && recent_clips[index] + latency > last)
+        clip_after_last = recent_clips[index];
+    end
+  endfunction
+
+  // Expect IRQ_STATUS bit 5 from a read
+  // The read takes the bit at an edge after first and at or before last.
+  // Returns 0 or 1, or 2 where either value is right.
+  function automatic int clip_bit(longint first, longint last);
+    if (clip_after_first >= 0 && latency < 0)
+      return 2;
+    if (clip_after_last >= 0 && clip_after_last + latency <= first)
+      return 1;
+    if (clip_after_first >= 0 && clip_after_first + latency <= last)
+      return 2;
+    return 0;
+  endfunction
+
+  // List the set edges of clipped words from an edge on
+  function automatic void clip_edges_from(input longint first_edge, output longint edges[$]);
+    edges.delete();
+    foreach (recent_clips[index])
+      if (recent_clips[index] + latency >= first_edge)
+        edges.push_back(recent_clips[index] + latency);
+  endfunction
+
   // Arm the latency probe
   function automatic void arm_probe();
     probe_armed = 1;
