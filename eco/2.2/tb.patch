diff -ruN a/tb/flycatcher_dpd_tb.sv b/tb/flycatcher_dpd_tb.sv
--- a/tb/flycatcher_dpd_tb.sv	2026-12-26 23:14:03.473573689 +0000
+++ b/tb/flycatcher_dpd_tb.sv	2026-12-26 23:14:03.476932499 +0000
@@ -33,6 +33,7 @@
   localparam int TRAIN_DONE = 2;
   localparam int PROFILE_DONE = 3;
   localparam int ALIGN_ERROR = 4;
+  localparam int DAC_CLIP = 5;
 
   // Reset length and the bound on paths from hresetn, in ns
   localparam real RESET_LENGTH = 40.0;
@@ -267,6 +268,26 @@
     realtime     sampled;
   } result_t;
 
+  // Clipping status
+  // The irq edges are timed at the port.
+  int          irq_rises = 0;
+  realtime     irq_rose = 0.0;
+  int          irq_falls = 0;
+  realtime     irq_fell = 0.0;
+  int          clip_ones = 0;
+  int          clip_zeros = 0;
+  int          clip_either = 0;
+
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rose = $realtime;
+  end
+
+  always @(negedge irq) begin
+    irq_falls++;
+    irq_fell = $realtime;
+  end
+
   // Forget the training results on a core reset
   always @(negedge core_rst_n) begin
     trained_error = '0;
@@ -359,12 +380,18 @@
   endtask
 
   // Run one access
+  // A write of 1 to IRQ_STATUS bit 5 tells the drive checker's model of the
+  // bit when it may have acted.
   task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                         input logic [2:0] size, output result_t result);
+    longint first;
+    first = drive.cycle;
     host_collect(host.post(write, address, data, size), result);
     if (result.dropped)
       fail($sformatf("access to 0x%04h was dropped", address));
     check_length($sformatf("access to 0x%04h", address), result);
+    if (write && address[15:2] == IRQ_STATUS[15:2] && data[DAC_CLIP] && !result.error && !result.dropped)
+      drive.note_clear(first, drive.cycle);
   endtask
 
   // Write a register
@@ -894,6 +921,7 @@
       store_profile(profile, random_profile(3000));
     store_profile(8, nominal_profile(taps));
     store_profile(9, random_profile(6000, 4000));
+    store_profile(10, loud_profile());
     $display("[%s] profiles stored", test_name);
 
     // Run at full rate
@@ -908,6 +936,24 @@
     samples_per_cycle = 2.0 * real'(drive.compared - start_compared) / real'(window);
     $display("[%s] %0d cycles at full rate, %0.3f samples per cycle", test_name, window, samples_per_cycle);
 
+    // Clip at full rate
+    // Profile 10 joins the traffic, and the model follows IRQ_STATUS bit 5
+    // through reads and a clearing write in the traffic and after it.
+    check_clip_bit("before any clipping profile");
+    sequencer.set_traffic(1, 64'h4ff, 1, 24, 0);
+    core_cycles(300);
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    check_clip_bit("in clipping traffic");
+    core_cycles(300);
+    check_clip_bit("in clipping traffic after a clear");
+    sequencer.set_traffic(0, '0, 1, 1, 0);
+    sequencer.drain();
+    core_cycles(drive.latency + 8);
+    check_clip_bit("after clipping traffic");
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    check_clip_bit("cleared after clipping traffic");
+    $display("[%s] %0d clipped words at full rate", test_name, drive.clipped_words);
+
     // Measure the drive latency
     // The idle cycles let the last pulse's two tail words leave first.
     sequencer.set_traffic(0, '0, 1, 1, 0);
@@ -953,6 +999,11 @@
     sequencer.drain();
     core_cycles(20);
 
+    check_clip_bit("after the trained profile");
+    if (clip_ones == 0 || clip_zeros == 0)
+      fail($sformatf("the workload found IRQ_STATUS bit 5 set %0d times and clear %0d times", clip_ones,
+                     clip_zeros));
+
     read_register(CONFIG, data);
     $display("FIGURE drive_samples_per_cycle %0.2f", samples_per_cycle);
     $display("FIGURE drive_latency_cycles %0d", latency);
@@ -1770,6 +1821,7 @@
     expect_register("REC_STATUS after core reset", REC_STATUS, 32'h0);
     expect_register("TRAIN_STATUS after core reset", TRAIN_STATUS, 32'h0);
     $display("[%s] core reset alone in mid-traffic", test_name);
+    clip_resets();
 
     // Fabric reset in traffic
     sequencer.set_traffic(1, 64'h00f, 1, 12, 15);
@@ -2296,7 +2348,7 @@
       TRAIN_RANGE: return 32'h07ff_07ff;
       TRAIN_STEP: return 32'h0000_0007;
       TRAIN_EPS: return 32'h00ff_ffff;
-      IRQ_ENABLE: return 32'h0000_001f;
+      IRQ_ENABLE: return 32'h0000_003f;
       default: return 32'hffff_ffff;
     endcase
   endfunction
@@ -2430,6 +2482,7 @@
       @(posedge hclk);
     expect_value("irq after clear", irq, 0);
     write_register(IRQ_ENABLE, 32'h0);
+    clip_status();
 
     // Transfers around hresetn
     host.present_in_reset = 1;
@@ -2494,6 +2547,523 @@
     $display("[%s] access errors done", test_name);
   endtask
 
+  // Output clipping status
+
+  // Time a core edge as drive.cycle numbers it
+  // The edges lie one core period apart while the core clock runs.
+  function automatic realtime core_edge_time(longint number);
+    return drive.cycle_time - real'(drive.cycle - number) * core_period;
+  endfunction
+
+  // Number the first core edge after a time
+  function automatic longint core_edge_after(realtime at);
+    return drive.cycle + longint'($floor((at - drive.cycle_time) / core_period)) + 1;
+  endfunction
+
+  // Input word of the directed pulses
+  function automatic bit [47:0] rail_input();
+    return seq_word(2047, -2048, 2047, -2048);
+  endfunction
+
+  // Make a profile that rounds one part to a value
+  // With I at 2047 and Q at -2048, taps 0 and 1 of the phase carry c and c
+  // (I and Q) for the real part, whose sum is then 4095 times theirs, or c
+  // and -c for the imaginary part, whose sum is then -4095 times theirs. The
+  // other part of the phase stays within 3 of 0, and the other phase has no
+  // coefficients.
+  function automatic bit [255:0] rail_profile(int phase, bit imaginary, longint target);
+    bit [255:0] word;
+    longint scale;
+    longint total;
+    longint half;
+    scale = imaginary ? -4095 : 4095;
+    total = (target * 16384) / scale;
+    for (longint candidate = total - 8; candidate <= total + 8; candidate++)
+      if (((scale * candidate + 8192) >>> 14) == target) begin
+        total = candidate;
+        break;
+      end
+    half = total / 2;
+    word = '0;
+    word = profile_with_slot(word, phase, 0, half, imaginary ? -half : half);
+    word = profile_with_slot(word, phase, 1, total - half, imaginary ? half - total : total - half);
+    return word;
+  endfunction
+
+  // Make a profile that clips many random words
+  function automatic bit [255:0] loud_profile();
+    bit [255:0] word;
+    longint coefficient_i;
+    longint coefficient_q;
+    word = '0;
+    for (int phase = 0; phase < 2; phase++)
+      for (int tap = 0; tap < taps; tap++) begin
+        coefficient_i = longint'($urandom_range(32767, 24000)) * ($urandom_range(1) ? 1 : -1);
+        coefficient_q = longint'($urandom_range(32767, 24000)) * ($urandom_range(1) ? 1 : -1);
+        word = profile_with_slot(word, phase, tap, coefficient_i, coefficient_q);
+      end
+    return word;
+  endfunction
+
+  // Name a directed part
+  function automatic string part_name(int phase, bit imaginary, longint target);
+    return $sformatf("phase %0d %s rounded to %0d", phase, imaginary ? "Q" : "I", target);
+  endfunction
+
+  // Check a directed profile on the model
+  // Two cycles of the rail input give full sums in the second word of phase
+  // 0 and in both words of phase 1. A word clips only if the target is out
+  // of range.
+  function automatic void check_rail(bit [255:0] word, int phase, bit imaginary, longint target);
+    fir_model model;
+    longint reached;
+    bit clips;
+    model = new(taps);
+    model.write_profile(0, word);
+    clips = 0;
+    reached = 0;
+    for (int step = 0; step < 2 + taps; step++) begin
+      void'(model.step(step < 2, 6'd0, rail_input()));
+      clips |= model.clipped;
+      if (step == 1)
+        reached = imaginary ? model.rounded_q[phase] : model.rounded_i[phase];
+    end
+    if (reached != target)
+      fail($sformatf("directed profile for %s rounds to %0d on the model", part_name(phase, imaginary, target),
+                     reached));
+    if (clips != (target > 8191 || target < -8192))
+      fail($sformatf("directed profile for %s %s on the model", part_name(phase, imaginary, target),
+                     clips ? "clips" : "does not clip"));
+  endfunction
+
+  // Play one pulse of the rail input and let it leave
+  task automatic play_rail(input int profile, input int length);
+    sequencer.push_idle(4);
+    for (int index = 0; index < length; index++)
+      sequencer.push(1'b1, 6'(profile), rail_input());
+    sequencer.push_idle(8);
+    sequencer.drain();
+    core_cycles((drive.latency < 0 ? LATENCY_TRIED : drive.latency) + 4);
+  endtask
+
+  // Read IRQ_STATUS bit 5 and the model's view of it
+  // The model gives 2 where the read meets a clip or a clearing write that
+  // may fall either side of the edge at which the read takes the bit.
+  task automatic read_clip(input string what, output logic value, output int modeled);
+    result_t result;
+    longint first;
+    first = drive.cycle;
+    access(1'b0, IRQ_STATUS, '0, 3'd2, result);
+    modeled = drive.clip_bit(first, drive.cycle);
+    value = result.rdata[DAC_CLIP];
+    if (result.error) begin
+      fail($sformatf("read of IRQ_STATUS %s got ERROR", what));
+      value = 1'bx;
+      modeled = 2;
+    end
+    if (modeled == 0)
+      clip_zeros++;
+    else if (modeled == 1)
+      clip_ones++;
+    else
+      clip_either++;
+    if (modeled < 2 && value !== 1'(modeled))
+      fail($sformatf("IRQ_STATUS bit 5 %s reads %b, the model expects %0d", what, value, modeled));
+  endtask
+
+  // Compare IRQ_STATUS bit 5 with the model
+  task automatic check_clip_bit(input string what);
+    logic value;
+    int modeled;
+    read_clip(what, value, modeled);
+  endtask
+
+  // Compare IRQ_STATUS bit 5 with a known value and with the model
+  task automatic expect_clip(input string what, input bit expected);
+    logic value;
+    int modeled;
+    read_clip(what, value, modeled);
+    if (value !== expected)
+      fail($sformatf("IRQ_STATUS bit 5 %s reads %b, expected %b", what, value, expected));
+  endtask
+
+  // Write at a known core edge
+  // With the bus idle, the address phase goes out at the next hclk edge and
+  // is sampled at the one after. The slave loads the payload at the first
+  // edge of the data phase and raises the request at the second. The core's
+  // synchronizer passes it at the second core edge after that, the payload
+  // is captured at the third and the write acts at the fourth. A request
+  // edge within 50 ps of a core edge is moved one hclk cycle on, so that no
+  // two edges tie. With clip set, one clipped word is queued to reach the
+  // DAC port offset core edges after the write's edge.
+  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input bit clip,
+                             input int offset, input int clip_profile, output longint write_edge);
+    result_t result;
+    realtime posted;
+    realtime request_time;
+    realtime gap;
+    longint clip_edge;
+    int idle;
+
+    host.drain();
+    hclk_cycles(8);
+    do begin
+      @(posedge hclk);
+      #(0.013);
+      posted = $realtime - 0.013;
+      request_time = posted + 4 * hclk_period;
+      gap = request_time - drive.cycle_time;
+      gap = gap - core_period * $floor(gap / core_period);
+    end while (gap < 0.05 || gap > core_period - 0.05);
+    write_edge = core_edge_after(request_time) + 3;
+
+    // Queue the clipped word
+    if (clip) begin
+      clip_edge = write_edge + offset;
+      idle = int'(clip_edge - drive.latency - drive.cycle - 2);
+      if (drive.latency < 0 || sequencer.beats.size() != 0 || sequencer.traffic || idle < 0) begin
+        fail($sformatf("no clipped word can reach the DAC port at offset %0d of a write", offset));
+      end else begin
+        sequencer.push_idle(idle);
+        sequencer.push(1'b1, 6'(clip_profile), rail_input());
+        sequencer.push_idle(4);
+      end
+    end
+
+    // Write and check the edges of the data phase
+    host_collect(host.post(1'b1, address, data, 3'd2), result);
+    if (result.error || result.dropped)
+      fail($sformatf("timed write of 0x%08h to 0x%04h got %s", data, address, response_name(result)));
+    if (result.sampled < posted + 2 * hclk_period - 0.01 || result.sampled > posted + 2 * hclk_period + 0.01)
+      fail($sformatf("timed write to 0x%04h sampled at %0.3f ns, expected %0.3f ns", address, result.sampled,
+                     posted + 2 * hclk_period));
+    if (address == IRQ_STATUS && data[DAC_CLIP])
+      drive.note_clear(write_edge - 1, write_edge - 1);
+  endtask
+
+  // Clip each part of each phase at both rails
+  // A part rounded to exactly 8191 or -8192 is at the rail without a clip
+  // and must leave the bit clear. One above or below sets it.
+  task automatic clip_rails();
+    longint targets[4] = '{8191, 8192, -8192, -8193};
+    bit [255:0] word;
+    bit clips;
+    int profile;
+    string what;
+
+    // Store a profile for each case
+    for (int phase = 0; phase < 2; phase++)
+      for (int part = 0; part < 2; part++)
+        foreach (targets[index]) begin
+          word = rail_profile(phase, part, targets[index]);
+          check_rail(word, phase, part, targets[index]);
+          store_profile(40 + 8 * phase + 4 * part + index, word);
+        end
+
+    // Play each one alone
+    expect_clip("before the directed pulses", 0);
+    for (int phase = 0; phase < 2; phase++)
+      for (int part = 0; part < 2; part++)
+        foreach (targets[index]) begin
+          profile = 40 + 8 * phase + 4 * part + index;
+          clips = targets[index] > 8191 || targets[index] < -8192;
+          what = part_name(phase, part, targets[index]);
+          play_rail(profile, 2);
+          expect_clip($sformatf("after a pulse with %s", what), clips);
+          if (clips) begin
+            write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+            expect_clip($sformatf("cleared after a pulse with %s", what), 0);
+          end
+        end
+    $display("[%s] IRQ_STATUS bit 5 set by a clip of each part at both rails, clear at exactly 8191 and -8192",
+             test_name);
+  endtask
+
+  // Show the bit to software written for release 2.1
+  // Such software enables bits 4 to 0 or writes all ones, and clears only
+  // bits 4 to 0.
+  task automatic clip_for_old_software(input int clip_profile);
+    int rises;
+    realtime change;
+    realtime bound;
+
+    bound = core_period + 3 * hclk_period;
+    write_register(IRQ_STATUS, 32'h1f);
+    write_register(IRQ_ENABLE, 32'h1f);
+    expect_register("IRQ_STATUS before a clip with bit 5 disabled", IRQ_STATUS, 32'h0);
+    expect_register("IRQ_ENABLE before a clip", IRQ_ENABLE, 32'h1f);
+    rises = irq_rises;
+    play_rail(clip_profile, 2);
+    hclk_cycles(6);
+    expect_register("IRQ_STATUS after a clip with bit 5 disabled", IRQ_STATUS, 32'h1 << DAC_CLIP);
+    expect_register("IRQ_ENABLE after a clip", IRQ_ENABLE, 32'h1f);
+    expect_value("irq rises after a clip with bit 5 disabled", irq_rises - rises, 0);
+    write_register(IRQ_STATUS, 32'h1f);
+    expect_register("IRQ_STATUS after clearing bits 4 to 0", IRQ_STATUS, 32'h1 << DAC_CLIP);
+    hclk_cycles(6);
+    expect_value("irq with bit 5 set and disabled", irq, 0);
+
+    // Enable every bit
+    write_register(IRQ_ENABLE, 32'hffff_ffff);
+    change = $realtime;
+    expect_register("IRQ_ENABLE after a write of all ones", IRQ_ENABLE, 32'h3f);
+    while (irq !== 1'b1 && $realtime < change + bound)
+      @(posedge hclk);
+    expect_value("irq after all ones to IRQ_ENABLE with bit 5 set", irq, 1);
+    write_register(IRQ_STATUS, 32'h1f);
+    hclk_cycles(6);
+    expect_value("irq after clearing bits 4 to 0 with bit 5 enabled", irq, 1);
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    change = $realtime;
+    while (irq !== 1'b0 && $realtime < change + bound)
+      @(posedge hclk);
+    expect_value("irq after clearing bit 5", irq, 0);
+    expect_register("IRQ_STATUS after clearing bit 5", IRQ_STATUS, 32'h0);
+
+    // Enable another bit alone
+    play_rail(clip_profile, 2);
+    write_register(IRQ_ENABLE, 32'h1 << PROFILE_DONE);
+    hclk_cycles(6);
+    expect_value("irq with bit 5 set and only bit 3 enabled", irq, 0);
+    write_register(IRQ_ENABLE, (32'h1 << PROFILE_DONE) | (32'h1 << DAC_CLIP));
+    change = $realtime;
+    while (irq !== 1'b1 && $realtime < change + bound)
+      @(posedge hclk);
+    expect_value("irq with bits 5 and 3 enabled", irq, 1);
+    write_register(IRQ_ENABLE, 32'h0);
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    $display("[%s] bit 5 set and read with bit 5 disabled, enabled by all ones", test_name);
+  endtask
+
+  // Meet a clearing write with a clipped word at the edges around it
+  // A word that reaches the DAC port at the write's own edge or later leaves
+  // the bit set. Each offset runs with the bit set before the write and
+  // with it clear.
+  task automatic clip_clear_sweep(input int clip_profile);
+    longint write_edge;
+    longint start_edge;
+    longint edges[$];
+    int offset;
+
+    for (int preset = 0; preset < 2; preset++)
+      for (int step = 0; step < 4; step++) begin
+        offset = step - 2;
+        if (preset)
+          play_rail(clip_profile, 1);
+        else
+          write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+        expect_clip("before a clearing write", preset);
+        start_edge = drive.cycle;
+        timed_write(IRQ_STATUS, 32'h1 << DAC_CLIP, 1, offset, clip_profile, write_edge);
+        sequencer.drain();
+        core_cycles(drive.latency + 4);
+        drive.clip_edges_from(start_edge, edges);
+        if (edges.size() != 1 || edges[0] != write_edge + offset)
+          fail($sformatf("%0d clipped words reached the DAC port, the first at edge %0d, planned one at edge %0d",
+                         edges.size(), edges.size() > 0 ? edges[0] : -1, write_edge + offset));
+        expect_clip($sformatf("after a clearing write at core edge %0d with a clip at offset %0d, bit %s before",
+                              write_edge, offset, preset ? "set" : "clear"), offset >= 0);
+      end
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    $display("[%s] clearing writes met clipped words at offsets -2 to 1 from their edge", test_name);
+  endtask
+
+  // Time irq from the set edge at many clock phases
+  // Each pass holds its clipped word one more core cycle after an hclk edge,
+  // so that the passes meet many phases of the two clocks. irq must rise
+  // after the set edge and within one core cycle and 3 hclk cycles of it,
+  // and fall within the same bound of a clearing write's edge.
+  task automatic clip_irq_phases(input int clip_profile);
+    realtime bound;
+    realtime set_time;
+    realtime write_time;
+    realtime delay;
+    realtime shortest;
+    realtime longest;
+    longint write_edge;
+    longint base;
+    longint edges[$];
+    int rises;
+    int falls;
+    bit phases[int];
+
+    bound = core_period + 3 * hclk_period;
+    shortest = 10 * bound;
+    longest = 0.0;
+    write_register(IRQ_ENABLE, 32'h1 << DAC_CLIP);
+    for (int point = 0; point < 25; point++) begin
+
+      // Clear the bit at a known edge
+      falls = irq_falls;
+      timed_write(IRQ_STATUS, 32'h1 << DAC_CLIP, 0, 0, 0, write_edge);
+      write_time = core_edge_time(write_edge);
+      if (point > 0 && (irq_falls == falls || irq_fell <= write_time || irq_fell > write_time + bound))
+        fail($sformatf("irq fell %0.3f ns after the edge of a write clearing bit 5, bound %0.3f ns",
+                       irq_falls == falls ? -1.0 : irq_fell - write_time, bound));
+      hclk_cycles(2);
+      expect_value("irq after clearing bit 5", irq, 0);
+
+      // Play one clipped word
+      rises = irq_rises;
+      @(posedge hclk);
+      base = drive.cycle;
+      sequencer.push_idle(point);
+      sequencer.push(1'b1, 6'(clip_profile), rail_input());
+      sequencer.push_idle(4);
+      sequencer.drain();
+      core_cycles(drive.latency + 2);
+      drive.clip_edges_from(base, edges);
+      if (edges.size() != 1) begin
+        fail($sformatf("%0d clipped words from one directed word", edges.size()));
+        continue;
+      end
+      set_time = core_edge_time(edges[0]);
+      while (irq_rises == rises && $realtime < set_time + 2 * bound)
+        @(posedge hclk);
+      delay = irq_rose - set_time;
+      if (irq_rises == rises || delay <= 0.0 || delay > bound) begin
+        fail($sformatf("irq rose %0.3f ns after the set edge of bit 5, bound %0.3f ns",
+                       irq_rises == rises ? -1.0 : delay, bound));
+      end else begin
+        shortest = delay < shortest ? delay : shortest;
+        longest = delay > longest ? delay : longest;
+        phases[int'(1000.0 * (delay - hclk_period * $floor(delay / hclk_period)))] = 1;
+      end
+    end
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    write_register(IRQ_ENABLE, 32'h0);
+    $display("[%s] irq rose %0.3f to %0.3f ns after the set edge of bit 5 at %0d clock phases, bound %0.3f ns",
+             test_name, shortest, longest, phases.num(), bound);
+    if (phases.num() < 8)
+      fail($sformatf("irq was timed at only %0d clock phases", phases.num()));
+  endtask
+
+  // Enable and disable bit 5 at several clock phases
+  task automatic clip_enable_phases(input int clip_profile);
+    realtime bound;
+    realtime write_time;
+    realtime shortest;
+    realtime longest;
+    longint write_edge;
+    int rises;
+    int falls;
+    bit phases[int];
+
+    bound = core_period + 3 * hclk_period;
+    shortest = 10 * bound;
+    longest = 0.0;
+    play_rail(clip_profile, 1);
+    for (int point = 0; point < 8; point++) begin
+      hclk_cycles(point % 3);
+      rises = irq_rises;
+      timed_write(IRQ_ENABLE, 32'h1 << DAC_CLIP, 0, 0, 0, write_edge);
+      write_time = core_edge_time(write_edge);
+      while (irq_rises == rises && $realtime < write_time + 2 * bound)
+        @(posedge hclk);
+      if (irq_rises == rises || irq_rose <= write_time || irq_rose > write_time + bound) begin
+        fail($sformatf("irq rose %0.3f ns after the edge of a write enabling bit 5, bound %0.3f ns",
+                       irq_rises == rises ? -1.0 : irq_rose - write_time, bound));
+      end else begin
+        shortest = irq_rose - write_time < shortest ? irq_rose - write_time : shortest;
+        longest = irq_rose - write_time > longest ? irq_rose - write_time : longest;
+        phases[int'(1000.0 * (write_time - hclk_period * $floor(write_time / hclk_period)))] = 1;
+      end
+      falls = irq_falls;
+      timed_write(IRQ_ENABLE, 32'h0, 0, 0, 0, write_edge);
+      write_time = core_edge_time(write_edge);
+      while (irq_falls == falls && $realtime < write_time + 2 * bound)
+        @(posedge hclk);
+      if (irq_falls == falls || irq_fell <= write_time || irq_fell > write_time + bound)
+        fail($sformatf("irq fell %0.3f ns after the edge of a write disabling bit 5, bound %0.3f ns",
+                       irq_falls == falls ? -1.0 : irq_fell - write_time, bound));
+    end
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    $display("[%s] irq rose %0.3f to %0.3f ns after the edge enabling bit 5 at %0d clock phases", test_name,
+             shortest, longest, phases.num());
+  endtask
+
+  // Check the clipping status
+  // Profile 41 clips the real part of phase 0 at the upper rail in the second
+  // word of a pulse, and profile 49 that of phase 1 in every word, so that a
+  // one-cycle pulse gives exactly one clipped word.
+  task automatic clip_status();
+    clip_rails();
+    clip_for_old_software(41);
+    clip_clear_sweep(49);
+    clip_irq_phases(49);
+    clip_enable_phases(49);
+    expect_register("IRQ_STATUS after the clipping checks", IRQ_STATUS, 32'h0);
+    expect_register("IRQ_ENABLE after the clipping checks", IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Reset the core while clipped words are in flight
+  // The first access after the reset may get ERROR, and otherwise reads 0.
+  // The bit then stays clear through the cycles before the first sample and
+  // through samples that reach the rails without a clip.
+  task automatic clip_resets();
+    result_t result;
+    realtime bound;
+    realtime set_time;
+    realtime deadline;
+    longint base;
+    longint edges[$];
+    int rises;
+
+    bound = core_period + 3 * hclk_period;
+    store_profile(10, loud_profile());
+    store_profile(41, rail_profile(0, 0, 8192));
+    store_profile(40, rail_profile(0, 0, 8191));
+    store_profile(54, rail_profile(1, 1, -8192));
+    write_register(IRQ_ENABLE, 32'h1 << DAC_CLIP);
+    sequencer.set_traffic(1, 64'h400, 4, 12, 0);
+    deadline = $realtime + 200 * core_period;
+    while (irq !== 1'b1 && $realtime < deadline)
+      @(posedge hclk);
+    expect_value("irq with clipping traffic", irq, 1);
+
+    // Reset with the pipeline full
+    pulse_resets(1, 0, 4'h0);
+    host_collect(host.post(1'b0, IRQ_STATUS, '0, 3'd2), result);
+    if (result.dropped)
+      fail("first access after a core reset with clipped words in flight was dropped");
+    else if (!result.error && result.rdata !== 32'h0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after a core reset returned 0x%08h with OKAY",
+                     result.rdata));
+    hclk_cycles(4);
+    expect_value("irq after a core reset with clipped words in flight", irq, 0);
+    expect_register("IRQ_ENABLE after a core reset with clipped words in flight", IRQ_ENABLE, 32'h0);
+    expect_clip("after a core reset with clipped words in flight", 0);
+
+    // Hold the bit through the cycles before the first sample
+    write_register(IRQ_ENABLE, 32'h1 << DAC_CLIP);
+    rises = irq_rises;
+    for (int index = 0; index < 4; index++)
+      expect_clip("before the first sample after a core reset", 0);
+    play_rail(40, 2);
+    play_rail(54, 2);
+    expect_clip("after samples at the rails without a clip", 0);
+    expect_value("irq rises before the first clipping sample after a core reset", irq_rises - rises, 0);
+
+    // Set it with the first clipping sample
+    base = drive.cycle;
+    play_rail(41, 2);
+    drive.clip_edges_from(base, edges);
+    if (edges.size() != 1) begin
+      fail($sformatf("%0d clipped words from the first clipping pulse after a core reset", edges.size()));
+    end else begin
+      set_time = core_edge_time(edges[0]);
+      while (irq_rises == rises && $realtime < set_time + 2 * bound)
+        @(posedge hclk);
+      if (irq_rises == rises || irq_rose <= set_time || irq_rose > set_time + bound)
+        fail($sformatf("irq rose %0.3f ns after the first set edge after a core reset, bound %0.3f ns",
+                       irq_rises == rises ? -1.0 : irq_rose - set_time, bound));
+    end
+    expect_clip("after the first clipping sample after a core reset", 1);
+    write_register(IRQ_STATUS, 32'h1 << DAC_CLIP);
+    write_register(IRQ_ENABLE, 32'h0);
+    $display("[%s] core reset with clipped words in flight", test_name);
+  endtask
+
   // Cut each response cycle with hresetn
   // The master keeps its transfer through the reset, so the slave must finish
   // every ERROR response it has begun with its second cycle.
@@ -2779,6 +3349,7 @@
       "host_loop": run_host_loop();
       default: fail("unknown test");
     endcase
+    check_clip_bit("at the end of the run");
 
     // Drain the drive checker
     // The checker judges each output JUDGE_DELAY cycles late.
@@ -2792,6 +3363,8 @@
     failures += drive.mismatches + drive.gap_errors + drive.latency_errors + host.protocol_errors;
     $display("[%s] longest data phases: %0d cycles with OKAY, %0d with ERROR", test_name, host.longest_okay,
              host.longest_error);
+    $display("[%s] %0d clipped words, IRQ_STATUS bit 5 compared with the model %0d times set, %0d clear, %0d either",
+             test_name, drive.clipped_words, clip_ones, clip_zeros, clip_either);
     $display("[%s] %0d drive words compared, %0d failures", test_name, drive.compared, failures);
     if (drive.first_error != "" && (first_failure == "" || drive.first_error_time < first_failure_time)) begin
       first_failure = drive.first_error;
