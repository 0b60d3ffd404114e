diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-27 14:52:11.242381733 +0000
+++ b/tb/bench.mk	2026-12-27 14:52:11.416442564 +0000
@@ -15,7 +15,7 @@
 # phase with hreadyout low, the state that stayed stuck in release 1.0. A run
 # host_loop_N starts from seed N: 13 powers up in the first ERROR cycle, 11
 # in the second, and 16 with hreadyout low outside a data phase.
-BENCH_RUNS := workload deskew_sweep train_line profile_ops resets host_errors lane_faults host_loop \
+BENCH_RUNS := workload deskew_sweep train_line profile_ops resets host_errors lane_faults peak_taps host_loop \
     host_loop_13 host_loop_11 host_loop_16
 BENCH_LOOP_ARGS := +hready_loop +verilator+rand+reset+2
 BENCH_LOOP_SEED := 31
diff -ruN a/tb/flycatcher_dpd_tb.sv b/tb/flycatcher_dpd_tb.sv
--- a/tb/flycatcher_dpd_tb.sv	2026-12-27 14:52:11.242123831 +0000
+++ b/tb/flycatcher_dpd_tb.sv	2026-12-27 14:52:11.405528910 +0000
@@ -105,7 +105,13 @@
   logic [7:0]  scan_in = 8'h00;
   logic [7:0]  scan_out;
 
+  // Build the RTL at another filter length
+  // Netlist runs leave BENCH_TAPS undefined, since a netlist has no parameter.
+`ifdef BENCH_TAPS
+  flycatcher_dpd #(.TAPS(`BENCH_TAPS)) dut (
+`else
   flycatcher_dpd dut (
+`endif
     .core_clk    (core_clk),
     .core_rst_n  (core_rst_n),
     .seq_valid   (seq_valid),
@@ -3205,6 +3211,258 @@
     $display("[%s] training refusals done", test_name);
   endtask
 
+  // Peak taps at the end of a training
+
+  // Count the core edges from a start to the fall of busy
+  // Edge 0 is the edge at which the TRAIN_CMD write acts. Without a commit,
+  // busy falls at the edge counted here, so a read that acts at that edge
+  // still shows busy and a read one edge later does not.
+  function automatic int training_edges(int first, int last, int passes);
+    return (taps + 7) * (passes * (last - first + taps) + 2) + 2 * taps + 2;
+  endfunction
+
+  // Number the core edge at which an access acts
+  // The access is posted just after the hclk edge at posted, as in
+  // timed_write. A read takes the register at the edge at which a write
+  // would act, so it shows the state after the edge before. A request edge
+  // within 50 ps of a core edge gives -1.
+  function automatic longint acting_edge(realtime posted);
+    realtime request_time;
+    realtime gap;
+    request_time = posted + 4 * hclk_period;
+    gap = request_time - drive.cycle_time;
+    gap = gap - core_period * $floor(gap / core_period);
+    if (gap < 0.05 || gap > core_period - 0.05)
+      return -1;
+    return core_edge_after(request_time) + 3;
+  endfunction
+
+  // Count hclk cycles from a start to a read some core edges later
+  // The read leaves 16 or more cycles after the start, once the start's
+  // data phase is over. 0 means that no read fits at this phase.
+  function automatic int read_cycles(realtime posted, int distance);
+    longint start_edge;
+    int cycles;
+    start_edge = acting_edge(posted);
+    if (start_edge < 0)
+      return 0;
+    cycles = int'($floor(distance * core_period / hclk_period)) - 1;
+    for (int extra = 0; extra < 4; extra++)
+      if (cycles + extra >= 16 && acting_edge(posted + (cycles + extra) * hclk_period) == start_edge + distance)
+        return cycles + extra;
+    return 0;
+  endfunction
+
+  // Look for a fitting phase in the next 64 hclk edges
+  function automatic bit distance_fits(realtime from, int distance);
+    for (int index = 0; index < 64; index++)
+      if (read_cycles(from + index * hclk_period, distance) != 0)
+        return 1;
+    return 0;
+  endfunction
+
+  // Start a training some core edges before a read
+  task automatic timed_train_start(input int delay, input int first, input int last, input int distance,
+                                   output longint start_edge, output realtime read_posted);
+    result_t result;
+    realtime posted;
+    int cycles;
+    int tries;
+
+    // Model the training and set its registers
+    training_model = new(taps);
+    training_model.run(reference_block, capture_block, delay, first, last, 0, 64, 1);
+    training_error_before = trained_error;
+    training_peak_before = trained_peak;
+    training_delay = delay;
+    training_first = first;
+    training_last = last;
+    training_passes = 1;
+    training_commit = 0;
+    training_profile = 0;
+    write_register(TRAIN_DELAY, delay);
+    write_register(TRAIN_RANGE, {5'b0, 11'(last), 5'b0, 11'(first)});
+    write_register(TRAIN_STEP, 0);
+    write_register(TRAIN_EPS, 64);
+
+    // Wait for an hclk edge of a fitting phase
+    host.drain();
+    hclk_cycles(4);
+    tries = 0;
+    do begin
+      @(posedge hclk);
+      #(0.013);
+      posted = $realtime - 0.013;
+      cycles = read_cycles(posted, distance);
+      tries++;
+    end while (cycles == 0 && tries < 256);
+    if (cycles == 0)
+      fail($sformatf("no hclk edge puts a read %0d core edges after a training start", distance));
+    start_edge = acting_edge(posted);
+    read_posted = posted + cycles * hclk_period;
+
+    // Start without a commit
+    train_started = $realtime;
+    host_collect(host.post(1'b1, TRAIN_CMD, 32'h0001_0001, 3'd2), result);
+    if (result.error || result.dropped)
+      fail($sformatf("timed training start got %s", response_name(result)));
+    if (result.sampled < posted + 2 * hclk_period - 0.01 || result.sampled > posted + 2 * hclk_period + 0.01)
+      fail($sformatf("timed training start sampled at %0.3f ns, expected %0.3f ns", result.sampled,
+                     posted + 2 * hclk_period));
+  endtask
+
+  // Read TRAIN_STATUS at a planned hclk edge
+  task automatic timed_status_read(input realtime posted, output logic [31:0] status);
+    result_t result;
+    while ($realtime < posted - 0.05)
+      @(posedge hclk);
+    if ($realtime > posted + 0.05)
+      fail($sformatf("timed TRAIN_STATUS read due at %0.3f ns comes too late", posted));
+    #(0.013);
+    host_collect(host.post(1'b0, TRAIN_STATUS, '0, 3'd2), result);
+    if (result.error || result.dropped)
+      fail($sformatf("timed TRAIN_STATUS read got %s", response_name(result)));
+    if (result.sampled < posted + 2 * hclk_period - 0.01 || result.sampled > posted + 2 * hclk_period + 0.01)
+      fail($sformatf("timed TRAIN_STATUS read sampled at %0.3f ns, expected %0.3f ns", result.sampled,
+                     posted + 2 * hclk_period));
+    status = result.rdata;
+  endtask
+
+  // Check the peak taps of one TRAIN_STATUS read
+  // A read shows the previous training's pair or the new one. The new pair
+  // stays once it has been read, and busy at 0 shows it.
+  function automatic void check_peak_read(string what, logic [31:0] status, bit [1:0] previous_pair[2],
+                                          bit [1:0] new_pair[2], inout bit new_seen);
+    bit is_previous;
+    bit is_new;
+    is_previous = status[9:8] === previous_pair[0] && status[11:10] === previous_pair[1];
+    is_new = status[9:8] === new_pair[0] && status[11:10] === new_pair[1];
+    if (!is_previous && !is_new)
+      fail($sformatf("%s: TRAIN_STATUS shows peak taps %0d %0d, neither the previous %0d %0d nor the new %0d %0d",
+                     what, status[9:8], status[11:10], previous_pair[0], previous_pair[1], new_pair[0],
+                     new_pair[1]));
+    else if (new_seen && !is_new)
+      fail($sformatf("%s: TRAIN_STATUS peak taps went back to the previous %0d %0d after the new %0d %0d", what,
+                     previous_pair[0], previous_pair[1], new_pair[0], new_pair[1]));
+    else if (status[0] !== 1'b1 && !is_new)
+      fail($sformatf("%s: TRAIN_STATUS with busy 0 shows peak taps %0d %0d, expected the new %0d %0d", what,
+                     status[9:8], status[11:10], new_pair[0], new_pair[1]));
+    new_seen |= is_new;
+  endfunction
+
+  // Read the peak taps at each edge around the end of a training
+  // Each training is timed so that one TRAIN_STATUS read acts at a chosen
+  // edge, from 2 * TAPS + 2 edges before the fall of busy to 2 edges after
+  // it, and reads follow back to back until busy is 0. Consecutive trainings
+  // differ in both peak taps. The start and the read both leave at hclk
+  // edges, so only some distances between them fit each phase. Each sample
+  // of the range moves the fall of busy by TAPS + 7 edges, so a short range
+  // that fits can be found for every edge.
+  localparam int PEAK_DELAYS = 5;
+  localparam int PEAK_LONGEST = 40;
+
+  task automatic run_peak_taps();
+    line_model line;
+    trainer_model model;
+    bit [1:0] peak0[PEAK_DELAYS][PEAK_LONGEST + 1];
+    bit [1:0] peak1[PEAK_DELAYS][PEAK_LONGEST + 1];
+    bit [1:0] previous_pair[2];
+    bit [1:0] new_pair[2];
+    logic [31:0] status;
+    longint start_edge;
+    realtime read_posted;
+    int nominal;
+    int first;
+    int delay;
+    int length;
+    int distance;
+    int reads;
+    int walk_reads;
+    int late_reads;
+    bit found;
+    bit new_seen;
+
+    // Record a pulse through a line
+    bring_up();
+    store_profile(8, nominal_profile(taps));
+    line = new(line_delay, 1.0);
+    line.add_tap(0.1, 0.05);
+    line.add_tap(0.95, 0.1);
+    line.add_tap(0.15, -0.12);
+    loopback.use_line(line, 1);
+    record_pulse(8, 1100, 16, 8);
+    nominal = recorded_delay();
+    first = 100;
+
+    // Model the peak taps of each setting
+    model = new(taps);
+    for (int index = 0; index < PEAK_DELAYS; index++)
+      for (length = 0; length <= PEAK_LONGEST; length++) begin
+        model.run(reference_block, capture_block, nominal - PEAK_DELAYS / 2 + index, first, first + length, 0,
+                  64, 1);
+        peak0[index][length] = model.peak[0];
+        peak1[index][length] = model.peak[1];
+      end
+    train(nominal - PEAK_DELAYS / 2, first, first, 0, 64, 1, 0, 0);
+
+    walk_reads = 0;
+    late_reads = 0;
+    for (int round = 0; round < 2; round++)
+      for (int offset = -(2 * taps + 2); offset <= 2; offset++) begin
+
+        // Choose a setting that changes both peak taps
+        @(posedge hclk);
+        found = 0;
+        for (int candidate = 0; candidate <= PEAK_LONGEST && !found; candidate++)
+          for (int index = 0; index < PEAK_DELAYS && !found; index++)
+            if (peak0[index][candidate] != trained_peak[0] && peak1[index][candidate] != trained_peak[1]
+                && distance_fits($realtime, training_edges(first, first + candidate, 1) + offset)) begin
+              found = 1;
+              delay = nominal - PEAK_DELAYS / 2 + index;
+              length = candidate;
+            end
+        if (!found) begin
+          fail($sformatf("no setting reads the peak taps at edge %0d from the end of a training", offset));
+          continue;
+        end
+
+        // Start and read at the chosen edge
+        previous_pair = '{2'(trained_peak[0]), 2'(trained_peak[1])};
+        distance = training_edges(first, first + length, 1) + offset;
+        timed_train_start(delay, first, first + length, distance, start_edge, read_posted);
+        new_pair = '{2'(training_model.peak[0]), 2'(training_model.peak[1])};
+        timed_status_read(read_posted, status);
+        new_seen = 0;
+        check_peak_read($sformatf("read at edge %0d from the end", offset), status, previous_pair, new_pair,
+                        new_seen);
+        $display("[%s] D %0d on %0d..%0d from edge %0d, read at edge %0d from the end: busy %0d, %s", test_name,
+                 delay, first, first + length, start_edge, offset, status[0],
+                 $sformatf("peak taps %0d %0d (%0d %0d before, %0d %0d after)", status[9:8], status[11:10],
+                           previous_pair[0], previous_pair[1], new_pair[0], new_pair[1]));
+
+        // Hold busy to the planned edge
+        // A fall elsewhere would move the sweep off the end of the training.
+        if (status[0] !== (offset <= 0))
+          fail($sformatf("TRAIN_STATUS read at edge %0d from the end shows busy %b, so busy does not fall %0d %s",
+                         offset, status[0], training_edges(first, first + length, 1), "edges after the start"));
+        if (offset > -2 * taps && offset <= 1)
+          walk_reads++;
+
+        // Follow the training to its end
+        reads = 0;
+        while (status[0] === 1'b1 && reads < 16) begin
+          read_register(TRAIN_STATUS, status);
+          check_peak_read($sformatf("read %0d after the timed one", reads + 1), status, previous_pair, new_pair,
+                          new_seen);
+          reads++;
+          late_reads++;
+        end
+        train_finish(1);
+      end
+    $display("[%s] %0d timed reads within the last %0d edges of busy and the edge after, %0d more back to back",
+             test_name, walk_reads, 2 * taps, late_reads);
+  endtask
+
   // Check the scan outputs
   always @(posedge core_clk)
     if (core_rst_n && !scan_mode && scan_out !== 8'h00)
@@ -3346,6 +3604,7 @@
       "resets": run_resets();
       "host_errors": run_host_errors();
       "lane_faults": run_lane_faults();
+      "peak_taps": run_peak_taps();
       "host_loop": run_host_loop();
       default: fail("unknown test");
     endcase
