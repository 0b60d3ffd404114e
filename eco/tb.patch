diff -ruN a/tb/ahb_master.sv b/tb/ahb_master.sv
--- a/tb/ahb_master.sv	2026-12-25 12:05:13.599183657 +0000
+++ b/tb/ahb_master.sv	2026-12-25 12:38:24.151008778 +0000
@@ -33,6 +33,7 @@
     bit          error;
     bit          dropped;
     int          cycles;
+    realtime     sampled;
   } result_t;
 
   request_t    requests[$];
@@ -43,6 +44,7 @@
   // Bus options
   bit          present_in_reset = 0;
   bit          hold_requests = 0;
+  bit          loop_ready = 0;
   int          protocol_errors = 0;
 
   // Address phase
@@ -53,21 +55,40 @@
   request_t    data_phase;
   bit          data_valid = 0;
   int          data_start = 0;
+  realtime     data_sampled = 0.0;
   int          foreign_count = 0;
   bit          error_first_seen = 0;
 
   // Address phase registers
   logic        hsel_q;
   logic [1:0]  htrans_q;
+  logic [31:0] hwdata_q;
+  bit          data_cleared = 0;
 
   // Drop the transfer as soon as hresetn falls, as a master with an asynchronous
   // reset does. A transfer taken in that cycle would otherwise carry no write data.
   assign hsel = (!hresetn && !present_in_reset) ? 1'b0 : hsel_q;
   assign htrans = (!hresetn && !present_in_reset) ? IDLE : htrans_q;
+  assign hwdata = data_cleared ? '0 : hwdata_q;
+
+  // Clear the write data 700 ps after hresetn falls
+  // A slave edge closer to the fall may still take the old data, so the model
+  // keeps it as long as the interface asks and no longer.
+  always @(negedge hresetn) begin
+    #(0.7);
+    if (!hresetn && !present_in_reset)
+      data_cleared = 1;
+  end
+
+  always @(posedge hresetn)
+    data_cleared = 0;
 
   // Form the bus ready
+  // With loop_ready the slave's hreadyout is the bus hready, as for a lone slave.
   always_comb begin
-    if (data_valid && data_phase.ours)
+    if (loop_ready)
+      hready = hreadyout;
+    else if (data_valid && data_phase.ours)
       hready = hreadyout;
     else if (data_valid)
       hready = (foreign_count == 0);
@@ -81,7 +102,7 @@
     htrans_q = IDLE;
     hwrite = 1'b0;
     hsize = 3'd2;
-    hwdata = '0;
+    hwdata_q = '0;
   end
 
   always @(posedge hclk) begin
@@ -90,18 +111,20 @@
     // Abandon the bus in reset
     if (!hresetn && !present_in_reset) begin
       if (data_valid && data_phase.ours)
-        results[data_phase.tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: cycle - data_start};
+        results[data_phase.tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: cycle - data_start,
+                                    sampled: data_sampled};
       if (address_valid && address_phase.ours)
-        results[address_phase.tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: 0};
+        results[address_phase.tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: 0, sampled: 0.0};
       foreach (requests[index])
         if (requests[index].ours)
-          results[requests[index].tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: 0};
+          results[requests[index].tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: 0, sampled: 0.0};
       requests.delete();
       data_valid <= 1'b0;
       address_valid <= 1'b0;
       error_first_seen <= 1'b0;
       hsel_q <= 1'b0;
       htrans_q <= IDLE;
+      hwdata_q <= '0;
     end else if (hready) begin
 
       // Check the two-cycle error response
@@ -112,15 +135,17 @@
 
       // Complete the data phase
       if (data_valid && data_phase.ours)
-        results[data_phase.tag] = '{rdata: hrdata, error: hresp, dropped: 1'b0, cycles: cycle - data_start};
+        results[data_phase.tag] = '{rdata: hrdata, error: hresp, dropped: 1'b0, cycles: cycle - data_start,
+                                    sampled: data_sampled};
 
       // Move the address phase on
       data_valid <= address_valid;
       data_phase <= address_phase;
       data_start <= cycle;
+      data_sampled <= $realtime;
       foreign_count <= address_phase.foreign_wait;
       error_first_seen <= 1'b0;
-      hwdata <= address_valid && address_phase.write ? address_phase.wdata : 32'hdead_beef;
+      hwdata_q <= address_valid && address_phase.write ? address_phase.wdata : 32'hdead_beef;
 
       // Present the next request
       if (requests.size() > 0 && !hold_requests) begin
@@ -189,13 +214,14 @@
 
   // Wait for a queued transfer
   task automatic collect(input int tag, output logic [31:0] rdata, output bit error, output bit dropped,
-                         output int cycles);
+                         output int cycles, output realtime sampled);
     while (!results.exists(tag))
       @(posedge hclk);
     rdata = results[tag].rdata;
     error = results[tag].error;
     dropped = results[tag].dropped;
     cycles = results[tag].cycles;
+    sampled = results[tag].sampled;
     results.delete(tag);
   endtask
 
diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk	2026-12-25 12:05:13.599313740 +0000
+++ b/tb/bench.mk	2026-12-25 12:57:12.926767172 +0000
@@ -4,7 +4,9 @@
 BENCH_RTL ?= $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv))
 BENCH_TB := tb/dpd_model_pkg.sv tb/ahb_master.sv tb/lane_source.sv tb/pulse_source.sv \
     tb/drive_checker.sv tb/lane_loopback.sv tb/flycatcher_dpd_tb.sv
-BENCH_RUNS := workload deskew_sweep train_line profile_ops resets host_errors lane_faults
+BENCH_RUNS := workload deskew_sweep train_line profile_ops resets host_errors lane_faults host_loop
+BENCH_LOOP_ARGS := +hready_loop +verilator+rand+reset+2 +verilator+seed+31
+BENCH_PLUSARGS ?=
 BENCH_PERIOD := 0.888889
 BENCH_JOBS ?= 4
 BENCH_SIM := $(BENCH_DIR)/verilator/flycatcher_dpd_tb
@@ -26,7 +28,8 @@
 	@passed=0; failed=0; \
 	for run in $(BENCH_RUNS); do \
 	    start=$$(date +%s%N); \
-	    $(BENCH_SIM) +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
+	    case $$run in host_loop) args="$(BENCH_LOOP_ARGS)";; *) args="";; esac; \
+	    $(BENCH_SIM) +test=$$run $$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
 	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
 	    if [ "$$(grep -v "^- " $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $(BENCH_DIR)/$$run.log; then \
 	        passed=$$((passed + 1)); printf "%-14s pass %7d ms\n" $$run $$milliseconds; \
diff -ruN a/tb/flycatcher_dpd_tb.sv b/tb/flycatcher_dpd_tb.sv
--- a/tb/flycatcher_dpd_tb.sv	2026-12-25 12:05:13.599470213 +0000
+++ b/tb/flycatcher_dpd_tb.sv	2026-12-25 14:21:12.375214375 +0000
@@ -39,6 +39,12 @@
   localparam real RX_FAST = RX_NOMINAL / 1.0002;
   localparam real RX_SLOW = RX_NOMINAL / 0.9998;
   localparam real RESET_LENGTH = 40.0;
+  localparam real RESET_WINDOW = 0.7;
+
+  // Responses near hresetn
+  localparam int ERROR_RESPONSE = 0;
+  localparam int SERVED = 1;
+  localparam int EITHER = 2;
 
   realtime     core_period = 0.888889;
   realtime     hclk_period = 2.5;
@@ -49,6 +55,11 @@
   bit          core_stopped = 0;
   bit [3:0]    rx_stopped = 4'h0;
 
+  // Last hresetn changes
+  realtime     hresetn_fell = 0.0;
+  realtime     hresetn_rose = 0.0;
+  bit          hresetn_fell_seen = 0;
+
   // Ports
   logic        core_clk = 1'b0;
   logic        core_rst_n = 1'b0;
@@ -239,6 +250,7 @@
     bit          error;
     bit          dropped;
     int          cycles;
+    realtime     sampled;
   } result_t;
 
   // Forget the training results on a core reset
@@ -273,7 +285,7 @@
 
   // Wait for a posted access
   task automatic host_collect(input int tag, output result_t result);
-    host.collect(tag, result.rdata, result.error, result.dropped, result.cycles);
+    host.collect(tag, result.rdata, result.error, result.dropped, result.cycles, result.sampled);
   endtask
 
   // Run one access
@@ -364,6 +376,67 @@
     rx_rst_n = rx_rst_n | lanes;
   endtask
 
+  // Note the hresetn changes
+  always @(negedge hresetn) begin
+    hresetn_fell = $realtime;
+    hresetn_fell_seen = 1;
+  end
+
+  always @(posedge hresetn)
+    hresetn_rose = $realtime;
+
+  // Number an hclk edge after an hresetn change
+  // An edge less than 700 ps after the change is edge 0, which the slave may
+  // take either way.
+  function automatic int edge_number(realtime change, realtime at);
+    return int'($floor((at - change - RESET_WINDOW) / hclk_period + 0.0001)) + 1;
+  endfunction
+
+  // Expect the response to a transfer near hresetn
+  // An edge 0 after the rise moves the counts one edge earlier, so a transfer
+  // sampled at edge 2 may then go either way.
+  function automatic int reset_outcome(realtime sampled);
+    int number;
+    if (sampled < hresetn_fell)
+      return EITHER;
+    if (hresetn_rose <= hresetn_fell || sampled < hresetn_rose)
+      return ERROR_RESPONSE;
+    number = edge_number(hresetn_rose, sampled);
+    if (number <= 1)
+      return ERROR_RESPONSE;
+    if (number >= 3)
+      return SERVED;
+    return sampled - 2.0 * hclk_period > hresetn_rose - 0.0001 ? EITHER : ERROR_RESPONSE;
+  endfunction
+
+  // Describe where a transfer was sampled
+  function automatic string sampled_at(realtime sampled);
+    if (hresetn_rose <= hresetn_fell || sampled < hresetn_rose)
+      return $sformatf("sampled at %0.3f ns with hresetn low", sampled);
+    return $sformatf("sampled at edge %0d after hresetn rose", edge_number(hresetn_rose, sampled));
+  endfunction
+
+  // Name a response
+  function automatic string response_name(result_t result);
+    if (result.dropped)
+      return "dropped";
+    if (result.error)
+      return "ERROR";
+    return "OKAY";
+  endfunction
+
+  // Check a transfer against the edge rules
+  function automatic void expect_outcome(string what, result_t result);
+    int outcome;
+    outcome = reset_outcome(result.sampled);
+    if (result.dropped)
+      fail($sformatf("%s was dropped", what));
+    else if (outcome == ERROR_RESPONSE && !result.error)
+      fail($sformatf("%s got OKAY, %s, expected ERROR", what, sampled_at(result.sampled)));
+    else if (outcome == SERVED && result.error)
+      fail($sformatf("%s got ERROR, %s, expected service", what, sampled_at(result.sampled)));
+  endfunction
+
   // Wait for alignment
   task automatic wait_aligned(input int limit_ns = 4000);
     logic [31:0] status;
@@ -1537,7 +1610,9 @@
     pulse_resets(0, 1, 4'h0);
     tag = host.post(1'b0, IRQ_ENABLE, '0, 3'd2);
     host_collect(tag, result);
-    expect_value("first read after hresetn errors", result.error, 0);
+    expect_outcome("first read after hresetn", result);
+    if (result.error)
+      read_register(IRQ_ENABLE, result.rdata);
     expect_value("IRQ_ENABLE kept over hresetn", result.rdata, 32'h15);
     write_register(IRQ_ENABLE, 32'h0);
     $display("[%s] fabric reset alone in mid-traffic", test_name);
@@ -1573,8 +1648,12 @@
         // Check the cut transfer
         tag = host.post(1'b0, TRAIN_RANGE, '0, 3'd2);
         host_collect(tag, result);
-        if (result.error || result.dropped || result.cycles > 12)
+        if (result.dropped || result.cycles > 12)
           fail($sformatf("first access after hresetn at %s failed", when));
+        else
+          expect_outcome($sformatf("first access after hresetn at %s", when), result);
+        if (result.error)
+          read_register(TRAIN_RANGE, result.rdata);
         if (kind == 0 && result.rdata !== values[1] && result.rdata !== expected)
           fail($sformatf("TRAIN_RANGE reads 0x%08h after hresetn at %s, wrote 0x%08h over 0x%08h",
                          result.rdata, when, expected, values[1]));
@@ -1660,6 +1739,250 @@
     scan_mode_resets();
   endtask
 
+  // Lone slave with hready tied to hreadyout
+  task automatic run_host_loop();
+    logic [31:0] data;
+    result_t result;
+    int lengths[2];
+    string responses;
+
+    // Power up with every reset low
+    // hresetn falls just after time zero, because a simulated asynchronous
+    // clear acts only on the falling edge.
+    hresetn = 1'b1;
+    #(0.05);
+    hresetn = 1'b0;
+    sequencer.push_idle(64);
+
+    // Show the first edges
+    #(0.95);
+    responses = $sformatf("%b%b", hreadyout, hresp);
+    for (int count = 0; count < 3; count++) begin
+      @(posedge hclk);
+      #(0.1);
+      responses = {responses, $sformatf(" %b%b", hreadyout, hresp)};
+    end
+    $display("[%s] power-up: hreadyout and hresp %s, before and after edges 1 to 3", test_name, responses);
+
+    // Release hresetn and core_rst_n together
+    #(RESET_LENGTH + 0.1 - $realtime);
+    core_rst_n = 1'b1;
+    hresetn = 1'b1;
+    $display("[%s] resets together for 40 ns", test_name);
+
+    // Cut writes held by the timed reset
+    cut_held_write(3, 4);
+    cut_held_write(3, 3);
+    cut_held_write(4, 4);
+    hclk_cycles(3);
+    expect_register("IRQ_ENABLE after the held writes", IRQ_ENABLE, 32'h0);
+
+    // Bring the core up
+    expect_register("ID", ID, ID_VALUE);
+    read_register(CONFIG, data);
+    taps = data[2:0];
+    main_tap = data[5:4];
+    drive.start(taps);
+    store_profile(8, nominal_profile(taps));
+
+    // Measure a write and a read
+    access(1'b1, TRAIN_EPS, 32'h0011_2233, 3'd2, result);
+    lengths[0] = result.cycles;
+    access(1'b0, TRAIN_EPS, '0, 3'd2, result);
+    lengths[1] = result.cycles;
+    expect_value("TRAIN_EPS read back", result.rdata, 32'h0011_2233);
+    $display("[%s] data phases of %0d cycles for a write and %0d for a read", test_name, lengths[0], lengths[1]);
+
+    access_after_rise();
+    cut_by_hresetn(lengths);
+    presented_in_reset();
+
+    // Reset the host and the core together
+    write_register(TRAIN_EPS, 32'h0012_3456);
+    sequencer.set_traffic(1, 64'h100, 1, 12, 15);
+    core_cycles(100);
+    sequencer.set_traffic(0, '0, 1, 1, 0);
+    pulse_resets(1, 1, 4'h0);
+    first_access_after_core_reset();
+    expect_register("TRAIN_EPS after hresetn and core_rst_n", TRAIN_EPS, 32'h0);
+    $display("[%s] hresetn and core_rst_n together in mid-traffic", test_name);
+
+    // Drive a pulse
+    store_profile(8, nominal_profile(taps));
+    sequencer.push_pulse(6'd8, 40);
+    sequencer.push_idle(12);
+    sequencer.drain();
+  endtask
+
+  // Cut a write held by the timed reset
+  // hresetn has just risen. It falls again before edge 5, so the data phase is
+  // pending in reset, the state in which the looped bus of release 1.0 stayed
+  // stuck.
+  task automatic cut_held_write(input int sample_edge, input int fall_edge);
+    result_t result;
+    int tag;
+
+    hclk_cycles(sample_edge - 2);
+    #(0.2);
+    tag = host.post(1'b1, IRQ_ENABLE, 32'h1f, 3'd2);
+    hclk_cycles(fall_edge - sample_edge + 2);
+    #(0.3);
+    expect_value("hreadyout with a write held by the timed reset", hreadyout, 0);
+    hresetn = 1'b0;
+    #(RESET_LENGTH);
+    hresetn = 1'b1;
+    host_collect(tag, result);
+    expect_value("write held by the timed reset, dropped by the master", result.dropped, 1);
+    $display("[%s] write sampled at edge %0d after hresetn rose, held and cut by hresetn after edge %0d", test_name,
+             sample_edge, fall_edge);
+  endtask
+
+  // Present an access at each edge after hresetn rises
+  // The second phase puts the rise 600 ps before an edge, which then may act
+  // as edge 1 and move the counts.
+  task automatic access_after_rise();
+    realtime phases[2] = '{0.3, 1.9};
+    realtime edge_zero;
+    logic [31:0] previous;
+    logic [31:0] value;
+    result_t result;
+    int tag;
+    int number;
+    string what;
+
+    host.present_in_reset = 1;
+    foreach (phases[phase])
+      for (int sample_edge = 1; sample_edge <= 5; sample_edge++) begin
+        previous = 32'h0050_0000 | 32'(sample_edge << 4) | 32'(phase);
+        value = ~previous & 32'h00ff_ffff;
+        write_register(TRAIN_EPS, previous);
+        @(posedge hclk);
+        #(0.3);
+        hresetn = 1'b0;
+
+        // Time the address phase from the edge before the rise
+        hclk_cycles(15);
+        if (sample_edge == 1) begin
+          #(0.2);
+          tag = host.post(1'b1, TRAIN_EPS, value, 3'd2);
+        end
+        @(posedge hclk);
+        edge_zero = $realtime;
+        if (sample_edge == 2) begin
+          #(0.2);
+          tag = host.post(1'b1, TRAIN_EPS, value, 3'd2);
+          #(phases[phase] - 0.2);
+        end else begin
+          #(phases[phase]);
+        end
+        hresetn = 1'b1;
+        if (sample_edge >= 3) begin
+          hclk_cycles(sample_edge - 2);
+          #(0.2);
+          tag = host.post(1'b1, TRAIN_EPS, value, 3'd2);
+        end
+        host_collect(tag, result);
+
+        // Check the response and the register
+        number = edge_number(hresetn_rose, result.sampled);
+        what = $sformatf("write at hclk edge %0d after hresetn rose %0.1f ns before an edge", sample_edge,
+                         hclk_period - phases[phase]);
+        expect_value($sformatf("%s, hclk edges from the rise", what),
+                     int'((result.sampled - edge_zero) / hclk_period), sample_edge);
+        expect_outcome(what, result);
+        if (!result.error && result.cycles > 12)
+          fail($sformatf("%s took %0d data phase cycles", what, result.cycles));
+        if (!result.error && phase == 0 && number <= 4
+            && edge_number(hresetn_rose, result.sampled + result.cycles * hclk_period) < 6)
+          fail($sformatf("%s ended before the timed reset did", what));
+        expect_register(what, TRAIN_EPS, result.error ? previous : value);
+        $display("[%s] %s: %s in %0d cycles", test_name, what, response_name(result), result.cycles);
+      end
+    host.present_in_reset = 0;
+  endtask
+
+  // Cut a write and a read with hresetn in each cycle
+  // A write must be carried out whole with its own data or not at all, since
+  // the master drives zero write data in reset.
+  task automatic cut_by_hresetn(input int lengths[2]);
+    string kinds[2] = '{"write", "read"};
+    realtime delays[2] = '{0.3, 1.9};
+    logic [31:0] previous;
+    logic [31:0] value;
+    logic [31:0] data;
+    result_t result;
+    int tag;
+    int carried;
+    string what;
+
+    for (int kind = 0; kind < 2; kind++) begin
+      carried = 0;
+      for (int offset = -1; offset <= lengths[kind]; offset++)
+        foreach (delays[delay]) begin
+          previous = 32'h00a0_0000 | 32'((offset + 2) << 4) | 32'(delay);
+          value = ~previous & 32'h00ff_ffff;
+          write_register(TRAIN_EPS, previous);
+          @(posedge hclk);
+          #(0.2);
+          tag = host.post(kind == 0, TRAIN_EPS, value, 3'd2);
+          hclk_cycles(2 + offset);
+          #(delays[delay]);
+          hresetn = 1'b0;
+          #(RESET_LENGTH);
+          hresetn = 1'b1;
+          host_collect(tag, result);
+          hclk_cycles(3);
+          read_register(TRAIN_EPS, data);
+
+          // Check the register
+          what = $sformatf("%s cut by hresetn %0.1f ns after edge %0d of its data phase", kinds[kind], delays[delay],
+                           offset);
+          if (kind == 0 && data !== previous && data !== value)
+            fail($sformatf("TRAIN_EPS reads 0x%08h after a %s, wrote 0x%08h over 0x%08h", data, what, value, previous));
+          if (kind == 1)
+            expect_value($sformatf("TRAIN_EPS after a %s", what), data, previous);
+          if (!result.dropped && kind == 0)
+            expect_value($sformatf("TRAIN_EPS after a %s with %s", what, response_name(result)), data,
+                         result.error ? previous : value);
+          if (!result.dropped && kind == 1 && !result.error)
+            expect_value($sformatf("data of a %s", what), result.rdata, previous);
+          if (kind == 0 && data === value)
+            carried++;
+        end
+      if (kind == 0)
+        $display("[%s] write cut by hresetn in each cycle, %0d of %0d carried out", test_name, carried,
+                 2 * (lengths[kind] + 2));
+      else
+        $display("[%s] read cut by hresetn in each cycle", test_name);
+    end
+  endtask
+
+  // Present transfers while hresetn is low
+  task automatic presented_in_reset();
+    result_t result;
+    int tags[2];
+
+    write_register(TRAIN_EPS, 32'h0033_3333);
+    host.present_in_reset = 1;
+    @(posedge hclk);
+    #(0.3);
+    hresetn = 1'b0;
+    hclk_cycles(4);
+    #(0.2);
+    tags[0] = host.post(1'b1, TRAIN_EPS, 32'h00cc_cccc, 3'd2);
+    tags[1] = host.post(1'b0, TRAIN_EPS, '0, 3'd2);
+    host_collect(tags[0], result);
+    expect_outcome("write presented in hresetn", result);
+    host_collect(tags[1], result);
+    expect_outcome("read presented in hresetn", result);
+    #(hresetn_fell + RESET_LENGTH - $realtime);
+    hresetn = 1'b1;
+    host.present_in_reset = 0;
+    hclk_cycles(3);
+    expect_register("TRAIN_EPS after a write presented in hresetn", TRAIN_EPS, 32'h0033_3333);
+    $display("[%s] transfers presented in hresetn", test_name);
+  endtask
+
   // Resets with scan_mode at 1
   // The synchronizers then bypass their asynchronous pairs, so each domain
   // reset follows its port after two edges in both directions.
@@ -1671,7 +1994,9 @@
     logic [31:0] errors_before;
     logic [31:0] errors;
 
-    // Time an access in the first cycle after hresetn in each mode
+    // Time an access in the first cycles after hresetn in each mode
+    // Without scan_mode a read sampled at edge 2 gets ERROR, so the data
+    // phases are compared on a read sampled at edge 3.
     for (int mode = 0; mode < 2; mode++) begin
       scan_mode = 1'(mode);
       @(posedge hclk);
@@ -1683,13 +2008,33 @@
       hresetn = 1'b1;
       tag = host.post(1'b0, ID, '0, 3'd2);
       host_collect(tag, result);
-      expect_value($sformatf("read after hresetn with scan_mode %0d, error", mode), result.error, 0);
-      expect_value($sformatf("read after hresetn with scan_mode %0d", mode), result.rdata, ID_VALUE);
+      if (mode == 0) begin
+        expect_outcome("read in the first cycle after hresetn", result);
+      end else begin
+        expect_value("read after hresetn with scan_mode 1, error", result.error, 0);
+        expect_value("read after hresetn with scan_mode 1", result.rdata, ID_VALUE);
+      end
+
+      // Sample the read at edge 3
+      @(posedge hclk);
+      #(0.3);
+      hresetn = 1'b0;
+      #(RESET_LENGTH);
+      @(posedge hclk);
+      #(0.3);
+      hresetn = 1'b1;
+      @(posedge hclk);
+      #(0.2);
+      tag = host.post(1'b0, ID, '0, 3'd2);
+      host_collect(tag, result);
+      expect_value("edge that sampled the read after hresetn", edge_number(hresetn_rose, result.sampled), 3);
+      expect_value($sformatf("read at edge 3 after hresetn with scan_mode %0d, error", mode), result.error, 0);
+      expect_value($sformatf("read at edge 3 after hresetn with scan_mode %0d", mode), result.rdata, ID_VALUE);
       cycles[mode] = result.cycles;
     end
-    $display("[%s] read in the first cycle after hresetn: %0d data phase cycles, %0d with scan_mode", test_name,
+    $display("[%s] read at edge 3 after hresetn: %0d data phase cycles, %0d with scan_mode", test_name,
              cycles[0], cycles[1]);
-    expect_value("data phase cycles saved by scan_mode after hresetn", cycles[0] - cycles[1], 2);
+    expect_value("data phase cycles saved by scan_mode after hresetn", cycles[0] - cycles[1], 1);
 
     // Count the core edges from the port to the output
     sequencer.set_traffic(0, '0, 1, 1, 0);
@@ -1760,6 +2105,7 @@
   // Host errors and refusals
   task automatic run_host_errors();
     logic [31:0] data;
+    logic [31:0] enabled;
     result_t result;
     int tag;
     realtime change;
@@ -1865,8 +2211,10 @@
     #(RESET_LENGTH);
     hresetn = 1'b1;
     host_collect(tag, result);
-    expect_value("write held over hresetn, error", result.error, 0);
-    expect_register("write held over hresetn", IRQ_ENABLE, 32'h0a);
+    expect_outcome("write held over hresetn", result);
+    hclk_cycles(3);
+    expect_register("write held over hresetn", IRQ_ENABLE, result.error ? 32'h0 : 32'h0a);
+    enabled = result.error ? 32'h0 : 32'h0a;
     @(posedge hclk);
     #(0.3);
     hresetn = 1'b0;
@@ -1874,8 +2222,9 @@
     hresetn = 1'b1;
     tag = host.post(1'b0, ID, '0, 3'd2);
     host_collect(tag, result);
-    expect_value("read in the first cycle after hresetn, error", result.error, 0);
-    expect_value("read in the first cycle after hresetn", result.rdata, ID_VALUE);
+    expect_outcome("read in the first cycle after hresetn", result);
+    if (!result.error)
+      expect_value("read in the first cycle after hresetn", result.rdata, ID_VALUE);
     for (int offset = 0; offset < 4; offset++) begin
       hresetn = 1'b0;
       #(RESET_LENGTH);
@@ -1883,8 +2232,10 @@
       hclk_cycles(offset);
       tag = host.post(1'b1, IRQ_ENABLE, offset, 3'd2);
       host_collect(tag, result);
-      expect_value("write after hresetn, error", result.error, 0);
-      expect_register("write after hresetn", IRQ_ENABLE, offset);
+      expect_outcome($sformatf("write %0d cycles after hresetn", offset), result);
+      if (!result.error)
+        enabled = offset;
+      expect_register("write after hresetn", IRQ_ENABLE, enabled);
     end
     responses_across_hresetn();
     host.present_in_reset = 0;
@@ -1940,6 +2291,7 @@
         else if (kind == 2 && !result.error && result.rdata !== ID_VALUE)
           fail($sformatf("%s cut by hresetn at offset %0d returned 0x%08h", what, offset, result.rdata));
       end
+    hclk_cycles(3);
     expect_register("ID after responses cut by hresetn", ID, ID_VALUE);
     expect_register("IRQ_ENABLE after responses cut by hresetn", IRQ_ENABLE, 32'h3);
     $display("[%s] responses cut by hresetn at each cycle", test_name);
@@ -2072,6 +2424,76 @@
     end
   end
 
+  // Check each edge while hresetn is low
+  // Without a falling hresetn at power-up, a simulated asynchronous clear acts
+  // only at the first edge, so the count starts one edge later there.
+  bit          bus_phase = 0;
+  bit          bus_known = 0;
+  bit          response_due = 0;
+  logic [1:0]  response_expected = 2'b11;
+  realtime     hresetn_seen_high = -1.0;
+  realtime     reset_reported = -1.0;
+
+  always @(posedge hclk) begin
+    int number;
+    bit wrong;
+    if (hresetn === 1'b0) begin
+      if (hresetn_fell < hresetn_seen_high)
+        number = 0;
+      else
+        number = edge_number(hresetn_fell, $realtime) - (hresetn_fell_seen ? 0 : 1);
+
+      // Judge the outputs of the last edge
+      if (response_due)
+        wrong = {hreadyout, hresp} !== response_expected;
+      else
+        wrong = (number >= 3 && hreadyout !== 1'b1) || (number >= 4 && (hresp !== 1'b0 || irq !== 1'b0));
+      if (wrong && reset_reported != hresetn_fell) begin
+        reset_reported = hresetn_fell;
+        fail($sformatf("hreadyout %b, hresp %b, irq %b after edge %0d of hresetn low, expected %s", hreadyout, hresp,
+                       irq, number - 1, response_due ? $sformatf("hreadyout %b, hresp %b", response_expected[1],
+                       response_expected[0]) : "hreadyout 1 from edge 2, hresp and irq 0 from edge 3"));
+      end
+
+      // Expect an ERROR cycle
+      response_due = 0;
+      if (number >= 1) begin
+        if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
+          response_due = 1;
+          response_expected = 2'b01;
+        end else if (bus_known && bus_phase && hreadyout === 1'b0 && hresp === 1'b1) begin
+          response_due = 1;
+          response_expected = 2'b11;
+        end else if (bus_known && bus_phase && hreadyout === 1'b0 && hresp === 1'b0 && number == 1) begin
+          response_due = 1;
+          response_expected = 2'b01;
+        end
+      end
+    end else begin
+      response_due = 0;
+      hresetn_seen_high = $realtime;
+    end
+
+    // Follow the data phase
+    if (hready === 1'b1) begin
+      bus_phase = hsel === 1'b1 && htrans[1] === 1'b1;
+      bus_known = 1;
+    end
+  end
+
+  // Watch for a stuck bus
+  // The longest data phase is 12 cycles, so 16 cycles of hreadyout at 0 can
+  // only be a bus that does not recover.
+  int          ready_low = 0;
+  always @(posedge hclk) begin
+    ready_low = hreadyout === 1'b1 ? 0 : ready_low + 1;
+    if (ready_low == 16) begin
+      fail("hreadyout stuck at 0 for 16 hclk cycles");
+      $display("BENCH FAIL");
+      $finish;
+    end
+  end
+
   // Watchdog
   initial begin
     #(1_000_000.0);
@@ -2087,6 +2509,7 @@
       core_period = period;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    host.loop_ready = $test$plusargs("hready_loop");
     $display("[%s] core clock period %0.6f ns", test_name, core_period);
 
     case (test_name)
@@ -2097,6 +2520,7 @@
       "resets": run_resets();
       "host_errors": run_host_errors();
       "lane_faults": run_lane_faults();
+      "host_loop": run_host_loop();
       default: fail("unknown test");
     endcase
 
