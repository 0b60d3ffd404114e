// Flycatcher-DPD testbench
`timescale 1ns / 1ps

module flycatcher_dpd_tb;
  import dpd_model_pkg::*;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONFIG = 16'h0004;
  localparam logic [15:0] IRQ_STATUS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] LANE_STATUS = 16'h0010;
  localparam logic [15:0] ALIGN_ERRORS = 16'h0014;
  localparam logic [15:0] STAGE = 16'h0040;
  localparam logic [15:0] PROFILE_CMD = 16'h0060;
  localparam logic [15:0] REC_CMD = 16'h0080;
  localparam logic [15:0] REC_STATUS = 16'h0084;
  localparam logic [15:0] TRAIN_DELAY = 16'h00C0;
  localparam logic [15:0] TRAIN_RANGE = 16'h00C4;
  localparam logic [15:0] TRAIN_STEP = 16'h00C8;
  localparam logic [15:0] TRAIN_EPS = 16'h00CC;
  localparam logic [15:0] TRAIN_CMD = 16'h00D0;
  localparam logic [15:0] TRAIN_STATUS = 16'h00D4;
  localparam logic [15:0] TRAIN_ERROR = 16'h00D8;
  localparam logic [15:0] TRAIN_COEF = 16'h00E0;
  localparam logic [15:0] REF_BLOCK = 16'h2000;
  localparam logic [15:0] CAP_BLOCK = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h4644_5044;

  // Status bits
  localparam int RECORD_DONE = 0;
  localparam int RECORD_ERROR = 1;
  localparam int TRAIN_DONE = 2;
  localparam int PROFILE_DONE = 3;
  localparam int ALIGN_ERROR = 4;

  // Reset length and the bound on paths from hresetn, in ns
  localparam real RESET_LENGTH = 40.0;
  localparam real RESET_WINDOW = 0.7;

  // Data phase of an ERROR that the slave decides alone, in hclk cycles
  localparam int SLAVE_ERROR_CYCLES = 3;

  // Responses near hresetn
  localparam int ERROR_RESPONSE = 0;
  localparam int SERVED = 1;
  localparam int EITHER = 2;

  // Clock periods in ns
  // Each lane clock runs at half the core rate, 200 ppm fast or slow. The
  // clocks start once set_periods has run.
  realtime     core_period = 0.888889;
  realtime     hclk_period = 2.5;
  realtime     rx_nominal;
  realtime     rx_fast;
  realtime     rx_slow;
  realtime     rx_period[4];
  realtime     rx_shift[4] = '{0.0, 0.0, 0.0, 0.0};
  bit          periods_set = 0;

  // Data phase lengths in hclk cycles, from the periods
  int          okay_cycles;
  int          core_error_cycles;
  int          behind_cycles;

  // Clocks held low for stress tests
  bit          core_stopped = 0;
  bit [3:0]    rx_stopped = 4'h0;

  // Last hresetn changes
  realtime     hresetn_fell = 0.0;
  realtime     hresetn_rose = 0.0;
  bit          hresetn_fell_seen = 0;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        seq_valid;
  logic [5:0]  seq_profile;
  logic [47:0] seq_data;
  logic        dac_valid;
  logic [55:0] dac_data;
  logic [3:0]  rx_clk = 4'b0000;
  logic [3:0]  rx_rst_n = 4'b0000;
  logic [31:0] rx_data0;
  logic [31:0] rx_data1;
  logic [31:0] rx_data2;
  logic [31:0] rx_data3;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;

  flycatcher_dpd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .seq_valid   (seq_valid),
    .seq_profile (seq_profile),
    .seq_data    (seq_data),
    .dac_valid   (dac_valid),
    .dac_data    (dac_data),
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_data0    (rx_data0),
    .rx_data1    (rx_data1),
    .rx_data2    (rx_data2),
    .rx_data3    (rx_data3),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ahb_master host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  pulse_source sequencer (
    .core_clk    (core_clk),
    .seq_valid   (seq_valid),
    .seq_profile (seq_profile),
    .seq_data    (seq_data)
  );

  drive_checker drive (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .seq_valid   (seq_valid),
    .seq_profile (seq_profile),
    .seq_data    (seq_data),
    .dac_valid   (dac_valid),
    .dac_data    (dac_data),
    .scan_mode   (scan_mode)
  );

  lane_loopback loopback (
    .core_clk  (core_clk),
    .dac_valid (dac_valid),
    .dac_data  (dac_data),
    .rx_clk    (rx_clk),
    .rx_data0  (rx_data0),
    .rx_data1  (rx_data1),
    .rx_data2  (rx_data2),
    .rx_data3  (rx_data3)
  );

  // Core clock
  initial begin
    realtime edge_time;
    wait (periods_set);
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      if (core_clk || !core_stopped)
        core_clk = ~core_clk;
    end
  end

  // Fabric clock
  initial begin
    realtime edge_time;
    edge_time = 0.137;
    forever begin
      edge_time += hclk_period / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

  // Lane clocks
  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    initial begin
      realtime edge_time;
      wait (periods_set);
      edge_time = 0.05 + 0.31 * lane;
      forever begin
        edge_time += rx_period[lane] / 2.0 + rx_shift[lane];
        rx_shift[lane] = 0.0;
        #(edge_time - $realtime);
        if (rx_clk[lane] || !rx_stopped[lane])
          rx_clk[lane] = ~rx_clk[lane];
      end
    end
  end

  // Test state
  string       test_name;
  int          failures = 0;
  int          taps = 0;
  int          main_tap = 0;
  bit [255:0]  profiles[64];
  block_t      reference_block;
  block_t      capture_block;
  longint      record_cycle = -1;
  longint      capture_group = -1;
  int          loop_delay = 0;
  int          line_delay = 7;
  int          line_main = 1;

  // Results of the last training
  bit [31:0]   trained_error;
  int          trained_peak[2];
  bit          trained_saturated;
  bit [255:0]  trained_word;
  realtime     train_started;

  // Training in progress
  trainer_model training_model;
  bit [31:0]   training_error_before;
  int          training_peak_before[2];
  int          training_delay;
  int          training_first;
  int          training_last;
  int          training_passes;
  bit          training_commit;
  int          training_profile;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          dropped;
    int          cycles;
    realtime     sampled;
  } result_t;

  // Forget the training results on a core reset
  always @(negedge core_rst_n) begin
    trained_error = '0;
    trained_peak = '{0, 0};
  end

  // First failure of the run, for the summary
  string       first_failure = "";
  realtime     first_failure_time = 0.0;

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    if (first_failure == "") begin
      first_failure = $sformatf("%s: %s", test_name, message);
      first_failure_time = $realtime;
    end
    $error("%s: %s (at %0.3f ns, core cycle %0d)", test_name, message, $realtime, drive.cycle);
  endfunction

  // Check one value
  function automatic void expect_value(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endfunction

  // Set the lane periods and the host counts from the core period
  // An access alone loads its payload and raises its request at the first
  // two edges of its data phase. The core takes 3 cycles to synchronize and
  // capture the request and 4 more to answer, rounded up to whole hclk
  // cycles. The acknowledge then needs its next edge, the synchronizer and
  // one edge for metastability, the response register one edge, and the
  // last cycle of the data phase one more. An ERROR adds its second cycle.
  // An access right behind another waits for the previous acknowledge to
  // fall. The core sees the request fall after two synchronizer edges and
  // one for metastability, and drops the acknowledge at the next edge.
  function automatic void set_periods(realtime period);
    core_period = period;
    rx_nominal = 2.0 * core_period;
    rx_fast = rx_nominal / 1.0002;
    rx_slow = rx_nominal / 0.9998;
    rx_period = '{rx_fast, rx_fast, rx_fast, rx_fast};
    okay_cycles = 2 + hclk_cycles_of(7) + 3 + 1 + 1;
    core_error_cycles = okay_cycles + 1;
    behind_cycles = hclk_cycles_of(4);
    periods_set = 1;
  endfunction

  // Count whole hclk cycles in some core cycles
  function automatic int hclk_cycles_of(int count);
    return int'($ceil(count * core_period / hclk_period));
  endfunction

  // Count the core cycles that some host accesses can take
  // Each access has an address phase, a data phase and a cycle to post the next.
  function automatic int core_cycles_of_accesses(int count);
    return int'($ceil(count * (okay_cycles + 2) * hclk_period / core_period));
  endfunction

  // Wait some core cycles
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait some fabric cycles
  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Host access helpers

  // Check the length of a data phase
  // An access that follows another at once may wait up to behind_cycles more
  // for the previous acknowledge to fall.
  function automatic void check_length(string what, result_t result, bit behind = 1, bit by_slave = 0);
    int limit;
    if (result.dropped)
      return;
    limit = by_slave ? SLAVE_ERROR_CYCLES : result.error ? core_error_cycles : okay_cycles;
    if (behind && !by_slave)
      limit += behind_cycles;
    if (result.cycles > limit)
      fail($sformatf("%s took %0d data phase cycles with %s, expected at most %0d", what, result.cycles,
                     result.error ? "ERROR" : "OKAY", limit));
  endfunction

  // Wait for a posted access
  task automatic host_collect(input int tag, output result_t result);
    host.collect(tag, result.rdata, result.error, result.dropped, result.cycles, result.sampled);
  endtask

  // Run one access
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        input logic [2:0] size, output result_t result);
    host_collect(host.post(write, address, data, size), result);
    if (result.dropped)
      fail($sformatf("access to 0x%04h was dropped", address));
    check_length($sformatf("access to 0x%04h", address), result);
  endtask

  // Write a register
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    result_t result;
    access(1'b1, address, data, 3'd2, result);
    if (result.error)
      fail($sformatf("write 0x%08h to 0x%04h got ERROR", data, address));
  endtask

  // Read a register
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    result_t result;
    access(1'b0, address, '0, 3'd2, result);
    if (result.error)
      fail($sformatf("read of 0x%04h got ERROR", address));
    data = result.rdata;
  endtask

  // Compare a register
  task automatic expect_register(input string what, input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // Expect an ERROR
  task automatic expect_error(input string what, input bit write, input logic [15:0] address,
                              input logic [31:0] data = 32'h0, input logic [2:0] size = 3'd2);
    result_t result;
    access(write, address, data, size, result);
    if (!result.error)
      fail($sformatf("%s: %s of 0x%04h got OKAY", what, write ? "write" : "read", address));
  endtask

  // Read back to back
  task automatic read_burst(input logic [15:0] addresses[$], output logic [31:0] data[$]);
    int tags[$];
    result_t result;
    data.delete();
    foreach (addresses[index])
      tags.push_back(host.post(1'b0, addresses[index], '0, 3'd2));
    foreach (tags[index]) begin
      host_collect(tags[index], result);
      if (result.error || result.dropped)
        fail($sformatf("burst read of 0x%04h failed", addresses[index]));
      check_length($sformatf("burst read of 0x%04h", addresses[index]), result);
      data.push_back(result.rdata);
    end
  endtask

  // Reset helpers

  // Pulse some resets
  task automatic pulse_resets(input bit core, input bit fabric, input logic [3:0] lanes,
                              input realtime length = RESET_LENGTH);
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    rx_rst_n = rx_rst_n & ~lanes;
    #(length / 2.0);

    // Stop the drive so that no valid input meets the release edge.
    if (core) begin
      sequencer.stop();
      sequencer.push_idle(int'(length / core_period) + 8);
    end
    #(length / 2.0);
    if (core)
      core_rst_n = 1'b1;
    if (fabric)
      hresetn = 1'b1;
    rx_rst_n = rx_rst_n | lanes;
  endtask

  // Note the hresetn changes
  always @(negedge hresetn) begin
    hresetn_fell = $realtime;
    hresetn_fell_seen = 1;
  end

  always @(posedge hresetn)
    hresetn_rose = $realtime;

  // Number an hclk edge after an hresetn change
  // An edge less than 700 ps after the change is edge 0, which the slave may
  // take either way.
  function automatic int edge_number(realtime change, realtime at);
    return int'($floor((at - change - RESET_WINDOW) / hclk_period + 0.0001)) + 1;
  endfunction

  // Expect the response to a transfer near hresetn
  // An edge 0 after the rise moves the counts one edge earlier, so a transfer
  // sampled at edge 2 may then go either way.
  function automatic int reset_outcome(realtime sampled);
    int number;
    if (sampled < hresetn_fell)
      return EITHER;
    if (hresetn_rose <= hresetn_fell || sampled < hresetn_rose)
      return ERROR_RESPONSE;
    number = edge_number(hresetn_rose, sampled);
    if (number <= 1)
      return ERROR_RESPONSE;
    if (number >= 3)
      return SERVED;
    return sampled - 2.0 * hclk_period > hresetn_rose - 0.0001 ? EITHER : ERROR_RESPONSE;
  endfunction

  // Describe where a transfer was sampled
  function automatic string sampled_at(realtime sampled);
    if (hresetn_rose <= hresetn_fell || sampled < hresetn_rose)
      return $sformatf("sampled at %0.3f ns with hresetn low", sampled);
    return $sformatf("sampled at edge %0d after hresetn rose", edge_number(hresetn_rose, sampled));
  endfunction

  // Name a response
  function automatic string response_name(result_t result);
    if (result.dropped)
      return "dropped";
    if (result.error)
      return "ERROR";
    return "OKAY";
  endfunction

  // Check a transfer against the edge rules
  function automatic void expect_outcome(string what, result_t result);
    int outcome;
    outcome = reset_outcome(result.sampled);
    if (result.dropped)
      fail($sformatf("%s was dropped", what));
    else if (outcome == ERROR_RESPONSE && !result.error)
      fail($sformatf("%s got OKAY, %s, expected ERROR", what, sampled_at(result.sampled)));
    else if (outcome == SERVED && result.error)
      fail($sformatf("%s got ERROR, %s, expected service", what, sampled_at(result.sampled)));
  endfunction

  // Wait for alignment
  // The limit is counted in marker periods of 64 lane words.
  task automatic wait_aligned(input int limit_markers = 35);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_markers * 64 * rx_nominal;
    do begin
      read_register(LANE_STATUS, status);
      if ((status[4] !== 1'b1 || status[3:0] !== 4'hf || status[11:8] !== 4'h0) && $realtime > deadline) begin
        fail($sformatf("lanes not aligned after %0d marker periods, LANE_STATUS 0x%08h", limit_markers, status));
        return;
      end
    end while (status[4] !== 1'b1 || status[3:0] !== 4'hf || status[11:8] !== 4'h0);
  endtask

  // Wait until the slave can serve an access
  // A transfer is served once it is sampled at hclk edge 3 after hresetn
  // rises, and once the slave has seen the core leave reset. The core
  // leaves it 4 core edges after core_rst_n rises, with one more for
  // metastability, and the slave's synchronizer takes the two hclk edges
  // after that. The access posted here is sampled at the next edge.
  task automatic wait_first_access(input realtime core_released);
    do
      @(posedge hclk);
    while (edge_number(hresetn_rose, $realtime) < 2 || $realtime < core_released + 5.0 * core_period);
  endtask

  // Bring the block up
  task automatic bring_up();
    logic [31:0] data;

    $display("[%s] resets together for 40 ns", test_name);
    sequencer.push_idle(64);
    loopback.start();
    #(RESET_LENGTH + 0.1);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 4'hf;
    wait_first_access($realtime);

    // Read identity and size
    expect_register("ID", ID, ID_VALUE);
    read_register(CONFIG, data);
    taps = data[2:0];
    main_tap = data[5:4];
    if (taps < 2 || taps > 4)
      fail($sformatf("CONFIG reports %0d taps", taps));
    expect_value("CONFIG main tap", main_tap, (taps - 1) / 2);
    $display("[%s] TAPS %0d, MAIN_TAP %0d", test_name, taps, main_tap);
    drive.start(taps);

    // Repeat the core reset
    core_cycles(3);
    pulse_resets(1, 0, 4'h0);
    hclk_cycles(4);
    expect_register("IRQ_ENABLE after reset", IRQ_ENABLE, 32'h0);
    wait_aligned();
    $display("[%s] lanes aligned at %0.1f ns", test_name, $realtime);
  endtask

  // Profile helpers

  // Make a random profile word
  function automatic bit [255:0] random_profile(int spread, int main_value = 12000);
    bit [255:0] word;
    longint coefficient_i;
    longint coefficient_q;
    word = '0;
    for (int phase = 0; phase < 2; phase++)
      for (int tap = 0; tap < 4; tap++) begin
        coefficient_i = int'($urandom_range(2 * spread)) - spread;
        coefficient_q = int'($urandom_range(2 * spread)) - spread;
        if (tap == main_tap)
          coefficient_i += main_value;
        word = profile_with_slot(word, phase, tap, coefficient_i, coefficient_q);
      end
    return word;
  endfunction

  // Wait for the command
  task automatic wait_profile_command(input int limit_cycles = 2250);
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + limit_cycles * core_period;
    do begin
      read_register(PROFILE_CMD, data);
      if (data[31] && $realtime > deadline) begin
        fail("profile command still pending");
        return;
      end
    end while (data[31]);
  endtask

  // Fill the staging word
  task automatic write_staging(input bit [255:0] word);
    for (int slot = 0; slot < 8; slot++)
      write_register(STAGE + 4 * slot, word[32 * slot +: 32]);
  endtask

  // Store a profile
  task automatic store_profile(input int profile, input bit [255:0] word);
    write_staging(word);
    write_register(PROFILE_CMD, 32'h100 | profile);
    wait_profile_command();
    drive.write_profile(profile, word);
    profiles[profile] = word;
  endtask

  // Load a profile
  task automatic load_profile(input int profile, output bit [255:0] word);
    logic [31:0] data;
    write_register(PROFILE_CMD, profile);
    wait_profile_command();
    for (int slot = 0; slot < 8; slot++) begin
      read_register(STAGE + 4 * slot, data);
      word[32 * slot +: 32] = data;
    end
  endtask

  // Recording helpers

  // Arm a recording
  task automatic arm_recording(output longint after);
    logic [31:0] status;
    write_register(REC_CMD, 32'h1);
    after = drive.cycle;
    read_register(REC_STATUS, status);
    if (status[4:0] !== 5'b00001 && status[4:0] !== 5'b00010)
      fail($sformatf("REC_STATUS 0x%02h after arm", status[4:0]));
  endtask

  // Wait for the recording
  task automatic wait_recording(output logic [31:0] status, input int limit_cycles = 4500);
    realtime deadline;
    deadline = $realtime + limit_cycles * core_period;
    do begin
      hclk_cycles(20);
      read_register(REC_STATUS, status);
      if (status[1:0] != 2'b00 && $realtime > deadline) begin
        fail($sformatf("recording not finished, REC_STATUS 0x%02h", status[4:0]));
        return;
      end
    end while (status[1:0] != 2'b00);
  endtask

  // Check a finished recording
  task automatic collect_recording(input longint after, input int capture_reads, input int reference_reads);
    logic [31:0] status;
    logic [15:0] addresses[$];
    logic [31:0] data[$];
    bit [31:0]   first_samples[8];
    longint      lowest;
    longint      first_cycle;
    int          samples[$];

    wait_recording(status);
    if (status[4:0] !== 5'b00100) begin
      fail($sformatf("recording ended with REC_STATUS 0x%02h", status[4:0]));
      return;
    end

    // Find the pulse start
    record_cycle = drive.boundary_after(after);
    if (record_cycle < 0) begin
      fail("no pulse start after the arm");
      return;
    end
    for (int s = 0; s < BLOCK_SAMPLES; s++)
      reference_block[s] = reference_sample(drive.output_of(record_cycle + s / 2), s % 2);

    // Find the first captured group
    for (int s = 0; s < 8; s++)
      addresses.push_back(CAP_BLOCK + 4 * s);
    read_burst(addresses, data);
    foreach (first_samples[s])
      first_samples[s] = data[s];
    if (drive.latency < 0) begin
      fail("recording checked before any pulse measured the drive latency");
      return;
    end
    first_cycle = record_cycle + drive.latency;
    lowest = loopback.group - (loopback.edge_count - first_cycle) / 2 - 200;
    capture_group = loopback.find_group(first_samples, lowest, lowest + 400);
    if (capture_group < 0) begin
      fail($sformatf("captured samples %h %h %h %h match no group sent", data[0], data[1], data[2], data[3]));
      return;
    end
    for (int s = 0; s < BLOCK_SAMPLES; s++)
      capture_block[s] = loopback.group_sample(capture_group + s / 4, s % 4);

    // Check the capture start
    loop_delay = int'(first_cycle - loopback.sent_cycle(capture_group));
    if (loop_delay < 0 || loop_delay > 80)
      fail($sformatf("capture starts with a group sent %0d cycles before the first output cycle", loop_delay));

    // Compare reference samples
    samples.delete();
    for (int index = 0; index < reference_reads; index++)
      samples.push_back(index < 8 ? BLOCK_SAMPLES - 1 - index : $urandom_range(BLOCK_SAMPLES - 1));
    check_block_samples("REF_BLOCK", REF_BLOCK, samples, reference_block);

    // Compare capture samples
    samples.delete();
    for (int index = 0; index < capture_reads; index++) begin
      if (capture_reads >= BLOCK_SAMPLES)
        samples.push_back(index);
      else if (index < 24)
        samples.push_back(8 + index);
      else if (index < 32)
        samples.push_back(BLOCK_SAMPLES - 1 - (index - 24));
      else
        samples.push_back($urandom_range(BLOCK_SAMPLES - 1));
    end
    check_block_samples("CAP_BLOCK", CAP_BLOCK, samples, capture_block);
  endtask

  // Compare block samples
  task automatic check_block_samples(input string name, input logic [15:0] base, input int samples[$],
                                     input block_t expected);
    logic [15:0] addresses[$];
    logic [31:0] data[$];
    int wrong;
    wrong = 0;
    for (int first = 0; first < samples.size(); first += 64) begin
      addresses.delete();
      for (int index = first; index < samples.size() && index < first + 64; index++)
        addresses.push_back(base + 4 * samples[index]);
      read_burst(addresses, data);
      foreach (data[index])
        if (data[index] !== expected[samples[first + index]]) begin
          if (wrong < 8)
            fail($sformatf("%s sample %0d reads 0x%08h, expected 0x%08h", name, samples[first + index],
                           data[index], expected[samples[first + index]]));
          wrong++;
        end
    end
    if (wrong > 0)
      fail($sformatf("%s has %0d wrong samples of %0d read", name, wrong, samples.size()));
  endtask

  // Record one pulse
  task automatic record_pulse(input int profile, input int length, input int capture_reads,
                              input int reference_reads);
    longint after;
    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.drain();
    core_cycles(4);
    arm_recording(after);
    sequencer.push_pulse(profile, length);
    sequencer.push_idle(8);
    collect_recording(after, capture_reads, reference_reads);
  endtask

  // Compute the loop delay
  // The ADC samples that the loopback sends at edge e come from the DAC
  // word of input cycle e - 1 - latency.
  function automatic int recorded_delay();
    longint capture_time;
    capture_time = 2 * (loopback.sent_cycle(capture_group) - 2 - drive.latency);
    return int'(2 * record_cycle - capture_time) + main_tap + line_delay + line_main;
  endfunction

  // Training helpers

  // Start a training
  task automatic train_begin(input int delay, input int first, input int last, input int shift, input int epsilon,
                             input int passes, input bit commit, input int profile);
    training_model = new(taps);
    training_model.run(reference_block, capture_block, delay, first, last, shift, epsilon, passes);
    training_error_before = trained_error;
    training_peak_before = trained_peak;
    training_delay = delay;
    training_first = first;
    training_last = last;
    training_passes = passes;
    training_commit = commit;
    training_profile = profile;

    write_register(TRAIN_DELAY, delay);
    write_register(TRAIN_RANGE, {5'b0, 11'(last), 5'b0, 11'(first)});
    write_register(TRAIN_STEP, shift);
    write_register(TRAIN_EPS, epsilon);
    train_started = $realtime;
    write_register(TRAIN_CMD, {12'b0, 4'(passes), 2'b0, 6'(profile), 6'b0, commit, 1'b1});
  endtask

  // Check the registers of a running training
  task automatic check_running_training(input logic [31:0] status);
    logic [31:0] error_power;
    logic [31:0] again;
    int passes;

    read_register(TRAIN_ERROR, error_power);
    read_register(TRAIN_STATUS, again);
    passes = status[19:16];
    if (again[19:16] != passes || !again[0])
      return;
    expect_value("TRAIN_STATUS done while busy", status[1], 0);
    expect_value("TRAIN_STATUS saturated while busy", status[2], 0);
    expect_value("TRAIN_STATUS peak 0 while busy", status[9:8], training_peak_before[0]);
    expect_value("TRAIN_STATUS peak 1 while busy", status[11:10], training_peak_before[1]);
    if (passes > training_passes)
      fail($sformatf("TRAIN_STATUS counts %0d passes of %0d", passes, training_passes));
    else if (passes == 0)
      expect_value("TRAIN_ERROR before the first pass ends", error_power, training_error_before);
    else
      expect_value($sformatf("TRAIN_ERROR after pass %0d of %0d", passes, training_passes), error_power,
                   training_model.pass_error[passes - 1]);
  endtask

  // Wait for the training and compare
  task automatic train_finish(input bit quiet = 0);
    logic [31:0] status;
    realtime deadline;

    deadline = $realtime + 120 * hclk_period
               + 1.2 * (training_last - training_first + 1) * training_passes * (taps + 7) * core_period;
    do begin
      hclk_cycles(40);
      read_register(TRAIN_STATUS, status);
      if (status[0])
        check_running_training(status);
      if (status[0] && $realtime > deadline) begin
        fail($sformatf("training still busy, TRAIN_STATUS 0x%08h", status));
        return;
      end
    end while (status[0]);

    // Compare with the model
    trained_error = training_model.error_power;
    trained_peak = training_model.peak;
    trained_saturated = training_model.saturated;
    trained_word = training_model.coefficient_word();
    expect_value("TRAIN_STATUS done", status[1], 1);
    expect_value("TRAIN_STATUS saturated", status[2], training_model.saturated);
    expect_value("TRAIN_STATUS peak 0", status[9:8], training_model.peak[0]);
    expect_value("TRAIN_STATUS peak 1", status[11:10], training_model.peak[1]);
    expect_value("TRAIN_STATUS passes", status[19:16], training_passes);
    expect_register("TRAIN_ERROR", TRAIN_ERROR, training_model.error_power);
    for (int slot = 0; slot < 8; slot++)
      expect_register($sformatf("TRAIN_COEF%0d", slot), TRAIN_COEF + 4 * slot, trained_word[32 * slot +: 32]);
    if (training_commit) begin
      drive.write_profile(training_profile, trained_word);
      profiles[training_profile] = trained_word;
    end
    if (!quiet)
      $display("[%s] trained D %0d on %0d..%0d x%0d: error %0d, peaks %0d %0d, saturated %0d",
               test_name, training_delay, training_first, training_last, training_passes,
               training_model.error_power, training_model.peak[0], training_model.peak[1],
               training_model.saturated);
  endtask

  // Train and compare
  task automatic train(input int delay, input int first, input int last, input int shift, input int epsilon,
                       input int passes, input bit commit, input int profile, input bit quiet = 0);
    train_begin(delay, first, last, shift, epsilon, passes, commit, profile);
    train_finish(quiet);
  endtask

  // Runs

  // Sustained workload with figures
  task automatic run_workload();
    line_model line;
    longint start_cycle;
    longint start_inputs;
    longint start_compared;
    longint window;
    real samples_per_cycle;
    realtime short_time;
    realtime long_time;
    int delay;
    int latency;
    logic [31:0] data;

    bring_up();

    // Close the loop
    line = new(line_delay, 1.0);
    line.add_tap(0.1, 0.05);
    line.add_tap(0.95, 0.1);
    line.add_tap(0.15, -0.12);
    loopback.use_line(line, 1);

    // Store the profiles
    for (int profile = 0; profile < 8; profile++)
      store_profile(profile, random_profile(3000));
    store_profile(8, nominal_profile(taps));
    store_profile(9, random_profile(6000, 4000));
    $display("[%s] profiles stored", test_name);

    // Run at full rate
    sequencer.set_traffic(1, 64'h0ff, 1, 24, 0);
    core_cycles(100);
    start_cycle = drive.cycle;
    start_inputs = drive.valid_inputs;
    start_compared = drive.compared;
    core_cycles(3000);
    window = drive.cycle - start_cycle;
    expect_value("valid input cycles in the window", drive.valid_inputs - start_inputs, window);
    samples_per_cycle = 2.0 * real'(drive.compared - start_compared) / real'(window);
    $display("[%s] %0d cycles at full rate, %0.3f samples per cycle", test_name, window, samples_per_cycle);

    // Measure the drive latency
    // The idle cycles let the last pulse's two tail words leave first.
    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.drain();
    sequencer.push_idle(drive.latency + 3);
    sequencer.drain();
    drive.arm_probe();
    sequencer.push(1'b1, 6'd9, seq_word(1024, 0, 0, 0));
    sequencer.push_idle(24);
    sequencer.drain();
    core_cycles(4);
    latency = drive.latency;
    expect_value("drive latency of an impulse", drive.probe_latency, latency);

    // Record while the traffic runs
    sequencer.set_traffic(1, 64'h100, 2000, 2000, 0);
    core_cycles(8);
    begin
      longint after;
      arm_recording(after);
      sequencer.set_traffic(1, 64'h1ff, 1, 24, 0);
      collect_recording(after, 64, 32);
    end
    delay = recorded_delay();
    $display("[%s] recording started at cycle %0d, nominal D %0d", test_name, record_cycle, delay);

    // Train on the loudest sample alone
    one_sample_pass(delay);

    // Time two trainings
    write_register(IRQ_ENABLE, 32'h1 << TRAIN_DONE);
    write_register(IRQ_STATUS, 32'h1f);
    timed_training(delay, 100, 163, 0, 0, short_time);
    write_register(IRQ_STATUS, 32'h1 << TRAIN_DONE);
    timed_training(delay, 100, 1187, 1, 40, long_time);
    write_register(IRQ_STATUS, 32'h1 << TRAIN_DONE);
    write_register(IRQ_ENABLE, 32'h0);

    // Play the trained profile
    sequencer.set_traffic(1, 64'h0000_0100_0000_01ff, 1, 24, 0);
    core_cycles(600);
    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.drain();
    core_cycles(20);

    read_register(CONFIG, data);
    $display("FIGURE drive_samples_per_cycle %0.2f", samples_per_cycle);
    $display("FIGURE drive_latency_cycles %0d", latency);
    $display("FIGURE fir_taps %0d", data[2:0]);
    $display("FIGURE train_cycles_per_sample %0.2f",
             (long_time - short_time) / core_period / real'(1088 - 64));
  endtask

  // Train one pass on one loud sample
  // From zero weights the pass's only error is 8 times the reference sample,
  // and its error power is the square of that. A pass that ends before its
  // last square is added therefore reads 0 instead of several thousand,
  // where a long converged pass misses by about one LSB. The error power and
  // the weights are read before the status, so that each fault of the last
  // update fails its own check first.
  task automatic one_sample_pass(input int delay);
    logic [31:0] status;
    logic [31:0] data;
    bit [255:0] word;
    longint power;
    longint loudest;
    int sample;
    realtime deadline;

    // Find the loudest reference sample that the delay allows
    loudest = -1;
    sample = -1;
    for (int n = 0; n < BLOCK_SAMPLES; n++)
      if (train_start_legal(taps, 1, 0, delay, n, n, 1)) begin
        power = sample_i(reference_block[n]) ** 2 + sample_q(reference_block[n]) ** 2;
        if (power > loudest) begin
          loudest = power;
          sample = n;
        end
      end
    if (sample < 0) begin
      fail($sformatf("no sample can be trained alone at D %0d", delay));
      return;
    end

    // Train it
    train_begin(delay, sample, sample, 0, 256, 1, 0, 0);
    deadline = $realtime + 120 * hclk_period + 2 * (taps + 7) * core_period;
    do begin
      hclk_cycles(10);
      read_register(TRAIN_STATUS, status);
      if (status[0] && $realtime > deadline) begin
        fail($sformatf("one-sample training still busy, TRAIN_STATUS 0x%08h", status));
        return;
      end
    end while (status[0]);

    // Compare the error power and the weights
    read_register(TRAIN_ERROR, data);
    if (data !== training_model.error_power)
      fail($sformatf("one-sample pass: TRAIN_ERROR reads 0x%08h, expected 0x%08h (sample %0d)", data,
                     training_model.error_power, sample));
    if (training_model.error_power < 1024)
      fail($sformatf("one-sample pass: the error power of sample %0d is only %0d", sample,
                     training_model.error_power));
    word = training_model.coefficient_word();
    for (int slot = 0; slot < 8; slot++) begin
      read_register(TRAIN_COEF + 4 * slot, data);
      if (data !== word[32 * slot +: 32])
        fail($sformatf("one-sample pass: TRAIN_COEF%0d reads 0x%08h, expected 0x%08h (sample %0d)", slot, data,
                       word[32 * slot +: 32], sample));
    end

    // Compare the rest
    train_finish(1);
    $display("[%s] one-sample pass on sample %0d at D %0d: error power %0d", test_name, sample, delay,
             training_model.error_power);
  endtask

  // Time one training
  task automatic timed_training(input int delay, input int first, input int last, input bit commit,
                                input int profile, output realtime length);
    realtime irq_time;
    fork
      begin
        @(posedge irq);
        irq_time = $realtime;
      end
      train(delay, first, last, 0, 256, 1, commit, profile);
    join
    length = irq_time - train_started;
  endtask

  // Alignment at every start position
  task automatic run_deskew_sweep();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] status;
    int holds[4];
    int late;
    int early;
    int middle;
    int other;
    realtime released;
    realtime align_time;

    bring_up();
    store_profile(8, nominal_profile(taps));

    for (int position = 0; position < 64; position++) begin
      read_register(ALIGN_ERRORS, errors_before);

      // Restart the lanes
      rx_rst_n = 4'h0;
      #(RESET_LENGTH);
      late = position % 4;
      early = (position + 1) % 4;
      middle = (position + 2) % 4;
      other = (position + 3) % 4;
      holds[late] = 12;
      holds[early] = 0;
      holds[middle] = (position * 5) % 9;
      holds[other] = (position * 7) % 5 + 3;
      loopback.set_hold(holds[0], holds[1], holds[2], holds[3]);
      loopback.trim();
      for (int lane = 0; lane < 4; lane++)
        rx_period[lane] = (position + lane) % 2 == 0 ? rx_fast : rx_slow;

      // Release with fill words
      while (loopback.group % 64 != (position * 37) % 64)
        @(posedge core_clk);
      rx_rst_n = 4'hf;
      fill_lane(middle, 0, 1, 1, 2);
      fill_lane(other, position % 3, 1, 0, 1);
      wait_aligned();

      // Restart the search
      corrupt_lane(early, position);
      released = $realtime;
      do
        read_register(ALIGN_ERRORS, errors_after);
      while (errors_after - errors_before < 2 && $realtime < released + 16 * 64 * rx_nominal);
      released = $realtime;
      wait_aligned();
      align_time = $realtime - released;

      // Allow a marker period, the skew and the drop limit, and one poll
      if (align_time > (64 + 12 + 20) * rx_nominal + (okay_cycles + 2) * hclk_period)
        fail($sformatf("alignment took %0.0f ns from start position %0d, over a marker period, the skew and the drop limit",
                       align_time, position));
      read_register(ALIGN_ERRORS, errors_after);
      expect_value($sformatf("alignment errors counted at start position %0d", position),
                   errors_after - errors_before, 2);

      // Check the deskewed samples
      record_pulse(8, 40, (position % 8 == 5) ? BLOCK_SAMPLES : 96, 0);
      $display("[%s] start position %0d: skew %0d %0d %0d %0d, aligned after %0.0f ns, first group %0d, delay %0d cycles",
               test_name, position, holds[0], holds[1], holds[2], holds[3], align_time, capture_group, loop_delay);
    end

    // Reset each lane alone
    for (int lane = 0; lane < 4; lane++) begin
      read_register(ALIGN_ERRORS, errors_before);
      rx_rst_n[lane] = 1'b0;
      #(200.0);
      read_register(LANE_STATUS, status);
      expect_value($sformatf("lane %0d in reset", lane), status[11:8], 4'h1 << lane);
      expect_value($sformatf("lane %0d ready", lane), status[3:0], 4'hf & ~(4'h1 << lane));
      expect_value("aligned with a lane in reset", status[4], 0);
      rx_rst_n[lane] = 1'b1;
      wait_aligned();
      read_register(ALIGN_ERRORS, errors_after);
      expect_value($sformatf("alignment errors after lane %0d reset", lane), errors_after - errors_before, 1);
    end
    record_pulse(8, 40, BLOCK_SAMPLES, 16);
    $display("[%s] lanes recovered from single lane resets", test_name);
  endtask

  // Spoil a sequence number
  function automatic void corrupt_lane(int lane, int sequence_number);
    case (lane)
      0: loopback.lane0.corrupt(6'(sequence_number));
      1: loopback.lane1.corrupt(6'(sequence_number));
      2: loopback.lane2.corrupt(6'(sequence_number));
      default: loopback.lane3.corrupt(6'(sequence_number));
    endcase
  endfunction

  // Force fill words
  function automatic void fill_lane(int lane, int burst, int leading, int trailing, int markers);
    case (lane)
      0: begin loopback.lane0.burst = burst; loopback.lane0.fill_markers(leading, trailing, markers); end
      1: begin loopback.lane1.burst = burst; loopback.lane1.fill_markers(leading, trailing, markers); end
      2: begin loopback.lane2.burst = burst; loopback.lane2.fill_markers(leading, trailing, markers); end
      default: begin loopback.lane3.burst = burst; loopback.lane3.fill_markers(leading, trailing, markers); end
    endcase
  endfunction

  // Lane faults
  task automatic run_lane_faults();
    bring_up();
    store_profile(8, nominal_profile(taps));
    write_register(IRQ_STATUS, 32'h1f);
    write_register(IRQ_ENABLE, 32'h1 << ALIGN_ERROR);
    held_lane_resets();
    stale_markers();
    lane_overflows();
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  // Hold each lane in reset while the others run
  task automatic held_lane_resets();
    logic [31:0] errors_before;
    logic [31:0] errors;
    logic [31:0] status;
    longint after;
    realtime fall;
    realtime limit;
    int other;

    // Allow the reset, its synchronizer, the error count and the irq path
    limit = 3 * rx_slow + 6 * core_period + 4 * hclk_period;
    for (int lane = 0; lane < 4; lane++) begin
      other = (lane + 2) % 4;
      read_register(ALIGN_ERRORS, errors_before);
      write_register(IRQ_STATUS, 32'h1f);
      hclk_cycles(6);
      expect_value("irq before the lane reset", irq, 0);

      // Time the alignment error
      fall = $realtime;
      rx_rst_n[lane] = 1'b0;
      while (irq !== 1'b1 && $realtime < fall + 200.0)
        #(0.1);
      $display("[%s] lane %0d reset: alignment error at irq after %0.1f ns (limit %0.1f ns)",
               test_name, lane, $realtime - fall, limit);
      if ($realtime - fall > limit)
        fail($sformatf("alignment error for lane %0d in reset reached irq after %0.1f ns, limit %0.1f ns",
                       lane, $realtime - fall, limit));

      // Refuse a recording while the lane stays in reset
      arm_recording(after);
      sequencer.push_pulse(6'd8, 20);
      wait_recording(status);
      expect_value("REC_STATUS with a lane held in reset", status[4:0], 5'b01000);
      sequencer.drain();
      #(1500.0);
      read_register(LANE_STATUS, status);
      expect_value($sformatf("lane_reset with lane %0d held", lane), status[11:8], 4'h1 << lane);
      expect_value($sformatf("lane_ready with lane %0d held", lane), status[3:0], 4'hf & ~(4'h1 << lane));
      expect_value($sformatf("aligned with lane %0d held", lane), status[4], 0);
      read_register(ALIGN_ERRORS, errors);
      expect_value($sformatf("alignment errors with lane %0d held", lane), errors - errors_before, 1);

      // Reset another lane while the search runs
      while (loopback.group % 64 != 8)
        @(posedge core_clk);
      rx_rst_n[lane] = 1'b1;
      #(22.5 * rx_nominal);
      rx_rst_n[other] = 1'b0;
      #(RESET_LENGTH);
      rx_rst_n[other] = 1'b1;
      wait_aligned();
      read_register(ALIGN_ERRORS, errors);
      expect_value($sformatf("alignment errors after lane %0d and a reset in the search", lane),
                   errors - errors_before, 1);
      expect_register("IRQ_STATUS align_error", IRQ_STATUS, 32'h1 << ALIGN_ERROR, 32'h1 << ALIGN_ERROR);
    end
    write_register(IRQ_STATUS, 32'h1f);
    record_pulse(8, 40, 96, 16);
    $display("[%s] lanes held in reset while the others ran", test_name);
  endtask

  // Stop a lane clock just after its marker
  task automatic stale_markers();
    logic [31:0] errors_before;
    logic [31:0] errors;
    logic [31:0] status;
    logic [31:0] word;
    realtime stopped;
    int lane;
    int expected;

    for (int round = 0; round < 3; round++) begin
      lane = round == 0 ? 2 : round == 1 ? 1 : 3;
      expected = round == 2 ? 2 : 1;
      read_register(ALIGN_ERRORS, errors_before);

      // Restart the lane 12 words behind the others
      // The others pass their marker just before the search begins, and this
      // lane's marker of the same group arrives after it.
      rx_rst_n[lane] = 1'b0;
      #(RESET_LENGTH);
      if (round < 2)
        loopback.set_hold(lane == 0 ? 12 : 0, lane == 1 ? 12 : 0, lane == 2 ? 12 : 0, lane == 3 ? 12 : 0);
      else
        loopback.set_hold(0, 0, 0, 0);
      loopback.trim();
      while (loopback.group % 64 != 0)
        @(posedge core_clk);
      rx_rst_n[lane] = 1'b1;
      if (round == 2)
        wait_aligned();

      // Stop the clock once the marker is written
      do begin
        @(posedge rx_clk[lane]);
        word = lane_port(lane);
      end while (!word[31] || word[30]);
      @(posedge rx_clk[lane]);
      rx_stopped[lane] = 1'b1;
      stopped = $realtime;

      // Watch three marker periods
      #(100.0);
      while ($realtime < stopped + 3.0 * 64 * rx_nominal) begin
        read_register(LANE_STATUS, status);
        if (status[4] !== 1'b0)
          fail($sformatf("aligned while the clock of lane %0d is stopped, LANE_STATUS 0x%08h", lane, status));
      end
      read_register(ALIGN_ERRORS, errors);
      expect_value($sformatf("alignment errors with the clock of lane %0d stopped", lane), errors - errors_before,
                   expected);

      // Restart with the words of the stop lost
      trim_lane(lane);
      rx_stopped[lane] = 1'b0;
      wait_aligned();
      read_register(ALIGN_ERRORS, errors);
      expect_value($sformatf("alignment errors after the clock of lane %0d restarted", lane),
                   errors - errors_before, expected);
      record_pulse(8, 40, round == 0 ? BLOCK_SAMPLES : 96, 16);
      $display("[%s] clock of lane %0d stopped after a marker for %0.0f ns, first group %0d", test_name, lane,
               3.0 * 64 * rx_nominal, capture_group);
    end
    write_register(IRQ_STATUS, 32'h1f);
  endtask

  // Overflow the lanes by stopping the core clock
  task automatic lane_overflows();
    logic [31:0] errors_before;
    logic [31:0] errors;
    logic [31:0] status;
    longint first_word;
    int target;

    for (int round = 0; round < 2; round++) begin

      // Restart the lanes with empty buffers
      rx_rst_n = 4'h0;
      #(RESET_LENGTH);
      loopback.set_hold(0, 0, 0, 0);
      loopback.trim();
      rx_rst_n = 4'hf;
      first_word = loopback.lane1.sent_data + 7;
      wait_aligned();
      read_register(ALIGN_ERRORS, errors_before);
      write_register(IRQ_STATUS, 32'h1f);

      // Pause the lanes at a chosen pointer value
      // The write pointers then freeze in the lower half of their range in the
      // first round and in the upper half in the second.
      target = round == 0 ? 48 : 16;
      while ((loopback.lane1.sent_data - first_word) % 64 != target)
        @(posedge rx_clk[1]);
      loopback.set_hold(60, 60, 60, 60);
      core_cycles(100);

      // Stop the core while the lanes deliver their backlog
      core_stopped = 1'b1;
      loopback.set_hold(0, 0, 0, 0);
      #(300.0);
      core_stopped = 1'b0;

      // Check the flush and the recovery
      read_register(LANE_STATUS, status);
      expect_value("lane_ready right after the overflow", status[3:0], 4'h0);
      expect_value("aligned right after the overflow", status[4], 0);
      wait_aligned();
      read_register(ALIGN_ERRORS, errors);
      expect_value("alignment errors after the overflow", errors - errors_before, 1);
      expect_register("IRQ_STATUS after the overflow", IRQ_STATUS, 32'h1 << ALIGN_ERROR);
      write_register(IRQ_STATUS, 32'h1f);
      record_pulse(8, 40, round == 1 ? BLOCK_SAMPLES : 96, 16);
      $display("[%s] lanes overflowed at pointer %0d and recovered, first group %0d", test_name, target,
               capture_group);
    end
  endtask

  // Read a lane port
  function automatic logic [31:0] lane_port(int lane);
    case (lane)
      0: return rx_data0;
      1: return rx_data1;
      2: return rx_data2;
      default: return rx_data3;
    endcase
  endfunction

  // Drop the words a stopped lane missed
  function automatic void trim_lane(int lane);
    case (lane)
      0: loopback.lane0.trim();
      1: loopback.lane1.trim();
      2: loopback.lane2.trim();
      default: loopback.lane3.trim();
    endcase
  endfunction

  // Train against a line
  task automatic run_train_line();
    line_model line;
    int nominal;
    int actual;
    int chosen;
    int first;
    int last;
    bit [31:0] best_error;
    real phases[3] = '{0.0, 0.343125, 0.691875};

    bring_up();
    store_profile(8, nominal_profile(taps));
    line = new(line_delay, 1.0);
    line.add_tap(0.1, 0.05);
    line.add_tap(0.95, 0.1);
    line.add_tap(0.15, -0.12);
    line.add_tap(-0.04, 0.03);
    loopback.use_line(line, 1);
    first = 100;
    last = 419;

    for (int phase = 0; phase < 3; phase++) begin

      // Shift the lane clocks
      // Each step is a fraction of the lane period, so the phases are the
      // same at every core period.
      rx_rst_n = 4'h0;
      for (int lane = 0; lane < 4; lane++)
        rx_shift[lane] = phases[phase] * rx_nominal * (lane + 1) / 2.0;
      #(RESET_LENGTH);
      loopback.trim();
      rx_rst_n = 4'hf;
      wait_aligned();

      // Record a long pulse
      record_pulse(8, 1100, 64, 32);
      actual = recorded_delay();
      if (phase == 0)
        nominal = actual;
      $display("[%s] phase %0d: loop delay gives D %0d, nominal %0d", test_name, phase, actual, nominal);
      if (actual < nominal - 4 || actual > nominal + 4)
        fail($sformatf("alignment delay %0d moved more than 4 from %0d", actual, nominal));

      // Search the delay
      chosen = -1;
      best_error = '1;
      for (int delay = nominal - 4; delay <= nominal + 4; delay++) begin
        train(delay, first, last, 0, 64, 1, 0, 0);
        if (trained_peak[0] == main_tap && trained_peak[1] == main_tap && trained_error < best_error) begin
          best_error = trained_error;
          chosen = delay;
        end
      end
      $display("[%s] phase %0d: chose D %0d", test_name, phase, chosen);
      expect_value("chosen alignment delay", chosen, actual);
    end

    // Commit and play impulses
    loopback.dither = 0;
    train(chosen, 100, 1900, 2, 64, 2, 1, 60);
    check_cascade(60);
    loopback.dither = 1;
    store_and_commit(chosen, 62);

    // Saturate against 6 dB loss
    line = new(line_delay, 0.5);
    line.add_tap(0.1, 0.05);
    line.add_tap(0.95, 0.1);
    line.add_tap(0.15, -0.12);
    line.add_tap(-0.04, 0.03);
    loopback.use_line(line, 1);
    core_cycles(40);
    record_pulse(8, 1100, 16, 8);
    train(recorded_delay(), 100, 1900, 0, 64, 2, 1, 61);
    expect_value("saturated flag against 6 dB loss", trained_saturated, 1);
    zero_power_training();
  endtask

  // Train on silence with eps at 0
  // Without dither the capture after the pulse's echo is exactly zero, so the
  // regressor power of those samples is 0 and their updates are skipped.
  task automatic zero_power_training();
    longint after;
    longint reference_power;
    int delay;
    int last_reference;
    int last_capture;
    int quiet;
    int far_delay;
    bit [31:0] pulse_error;
    bit [255:0] pulse_word;

    // Record a pulse that ends in silence
    // A long pulse plays while the arm is written, so the capture begins with
    // its echo and can be placed among the groups sent.
    loopback.dither = 0;
    sequencer.set_traffic(1, 64'h100, 4000, 4000, 0);
    core_cycles(60);
    arm_recording(after);
    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.push_idle(1);
    sequencer.push_pulse(6'd8, 300);
    sequencer.push_idle(8);
    collect_recording(after, 64, 32);
    delay = recorded_delay();

    // Find where both blocks fall silent
    last_reference = -1;
    last_capture = -1;
    for (int s = 0; s < BLOCK_SAMPLES; s++) begin
      if (reference_block[s] != 0)
        last_reference = s;
      if (capture_block[s] != 0)
        last_capture = s;
    end
    quiet = last_capture - delay + taps;
    if (quiet <= last_reference)
      quiet = last_reference + 1;
    $display("[%s] silent pulse: last reference sample %0d, last capture sample %0d, D %0d, quiet from n = %0d",
             test_name, last_reference, last_capture, delay, quiet);
    if (last_reference < 400 || quiet + 200 + delay > BLOCK_SAMPLES - 1) begin
      fail($sformatf("recording does not end in silence (last reference %0d, quiet from %0d)", last_reference,
                     quiet));
      return;
    end

    // Extend a range into the silence
    train(delay, 100, quiet - 1, 2, 0, 2, 0, 0);
    pulse_error = trained_error;
    pulse_word = trained_word;
    train(delay, 100, quiet + 199, 2, 0, 2, 0, 0);
    expect_value("TRAIN_ERROR with 200 silent samples added", trained_error, pulse_error);
    if (trained_word != pulse_word)
      fail($sformatf("coefficients %h with 200 silent samples added, %h without", trained_word, pulse_word));

    // Point the delay into the silence
    far_delay = last_capture + taps - 100;
    train(far_delay, 100, 299, 2, 0, 1, 0, 0);
    reference_power = 0;
    for (int n = 100; n <= 299; n++)
      reference_power += (64 * (sample_i(reference_block[n]) * sample_i(reference_block[n])
                                + sample_q(reference_block[n]) * sample_q(reference_block[n]))) >> 16;
    expect_value("TRAIN_ERROR with a silent regressor", trained_error, reference_power);
    if (trained_word != '0)
      fail($sformatf("coefficients %h with a silent regressor", trained_word));
    expect_value("peak tap 0 with a silent regressor", trained_peak[0], 0);
    expect_value("peak tap 1 with a silent regressor", trained_peak[1], 0);
    expect_value("saturated with a silent regressor", trained_saturated, 0);
    loopback.dither = 1;
  endtask

  // Meet a posted store and a commit on one profile
  task automatic store_and_commit(input int delay, input int profile);
    bit [255:0] stored;
    bit [255:0] loaded;
    logic [31:0] status;
    logic [31:0] command;

    // Hold the SRAM port with boundary reads
    stored = random_profile(8000);
    write_staging(stored);
    write_register(IRQ_STATUS, (32'h1 << TRAIN_DONE) | (32'h1 << PROFILE_DONE));
    for (int index = 0; index < 6000; index++)
      sequencer.push_pulse(index % 2 == 0 ? 6'd8 : 6'd60, 1);
    core_cycles(20);
    write_register(PROFILE_CMD, 32'h100 | profile);
    train_begin(delay, 100, 299, 0, 64, 1, 1, profile);

    // Wait until both requests wait for the port
    do begin
      hclk_cycles(40);
      read_register(TRAIN_STATUS, status);
    end while (status[19:16] == 0 && sequencer.beats.size() > 2000);
    core_cycles(40);
    read_register(TRAIN_STATUS, status);
    read_register(PROFILE_CMD, command);
    expect_value("TRAIN_STATUS busy while the commit waits", status[0], 1);
    expect_value("TRAIN_STATUS passes while the commit waits", status[19:16], 1);
    expect_value("store pending beside the commit", command[31], 1);
    if (sequencer.beats.size() < 400)
      fail("the pulse train ended before the store and the commit both waited");

    // Free the port and compare the profile
    sequencer.drain();
    train_finish();
    wait_profile_command();
    expect_register("IRQ_STATUS after the store and the commit", IRQ_STATUS,
                    (32'h1 << TRAIN_DONE) | (32'h1 << PROFILE_DONE), (32'h1 << TRAIN_DONE) | (32'h1 << PROFILE_DONE));
    load_profile(profile, loaded);
    if (loaded != trained_word)
      fail($sformatf("profile %0d holds %h after a store and a commit, the commit wrote %h (the store %h)",
                     profile, loaded, trained_word, stored));
    sequencer.push_idle(4);
    sequencer.push_pulse(6'(profile), 40);
    sequencer.push_idle(12);
    sequencer.drain();
    $display("[%s] store and commit on profile %0d: the commit's word remains", test_name, profile);
  endtask

  // Check the cascade
  task automatic check_cascade(input int profile);
    real peak;
    real worst;
    real line_peak;
    real line_worst;

    for (int half = 0; half < 2; half++) begin
      impulse_response(8, half, line_peak, line_worst);
      impulse_response(profile, half, peak, worst);
      $display("[%s] impulse in phase %0d: peak %0.0f, largest side sample %0.0f (line alone %0.0f, %0.0f)",
               test_name, half, peak, worst, line_peak, line_worst);
      if (peak < 0.85 * 1024 || peak > 1.15 * 1024)
        fail($sformatf("cascade peak %0.0f is not within 15%% of 1024", peak));
      if (worst > 0.15 * peak)
        fail($sformatf("cascade side sample %0.0f is over 15%% of the peak", worst));
      if (worst > 0.75 * line_worst)
        fail($sformatf("cascade side sample %0.0f is not below 75%% of the line's own %0.0f", worst, line_worst));
    end
  endtask

  // Measure one impulse response
  task automatic impulse_response(input int profile, input int half, output real peak, output real worst);
    longint peak_time;
    bit [23:0] sample;
    real magnitude;

    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.drain();
    sequencer.push_idle(16);
    sequencer.drain();
    drive.arm_probe();
    sequencer.push(1'b1, 6'(profile), half == 0 ? seq_word(1024, 0, 0, 0) : seq_word(0, 0, 1024, 0));
    sequencer.push_idle(40);
    sequencer.drain();
    core_cycles(20);

    // Find peak and side samples
    peak_time = 2 * (drive.probe_input + drive.latency + 1) + half + main_tap + line_delay + line_main;
    sample = loopback.adc_at(peak_time);
    peak = $sqrt(real'(adc_i(sample) ** 2 + adc_q(sample) ** 2));
    worst = 0.0;
    for (int offset = -8; offset <= 8; offset++)
      if (offset != 0) begin
        sample = loopback.adc_at(peak_time + offset);
        magnitude = $sqrt(real'(adc_i(sample) ** 2 + adc_q(sample) ** 2));
        if (magnitude > worst)
          worst = magnitude;
      end
  endtask

  // Profile swaps, stores and loads
  task automatic run_profile_ops();
    bit [255:0] word;
    bit [255:0] loaded;
    logic [31:0] data;
    result_t result;
    int stall;
    int train;
    longint train_end;

    bring_up();
    for (int profile = 0; profile < 8; profile++)
      store_profile(profile, random_profile(8000));
    store_profile(22, random_profile(8000));

    // Swap profiles every cycle
    sequencer.set_traffic(1, 64'h0ff, 1, 1, 0);
    core_cycles(1500);
    sequencer.set_traffic(1, 64'h0ff, 1, 3, 10);
    core_cycles(1000);
    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.drain();
    $display("[%s] %0d outputs compared with profile swaps every cycle", test_name, drive.compared);

    // Write slot by slot
    word = random_profile(12000, 2000);
    for (int slot = 0; slot < 8; slot++) begin
      write_register(STAGE + 4 * slot, word[32 * slot +: 32]);
      expect_register($sformatf("STAGE%0d", slot), STAGE + 4 * slot, word[32 * slot +: 32]);
    end
    write_register(PROFILE_CMD, 32'h100 | 20);
    wait_profile_command();
    drive.write_profile(20, word);
    profiles[20] = word;
    for (int tap = 0; tap < 4; tap++) begin
      sequencer.push_idle(6);
      sequencer.push(1'b1, 6'd20, seq_word(tap == 0 ? 2047 : 0, tap == 1 ? -2048 : 0, 0, tap == 2 ? 1000 : 0));
      sequencer.push_pulse(6'd20, 3);
    end
    sequencer.push_idle(12);
    sequencer.drain();

    // Load it back
    write_staging('0);
    load_profile(20, loaded);
    expect_value("loaded profile low half", loaded[127:0] == word[127:0], 1);
    expect_value("loaded profile high half", loaded[255:128] == word[255:128], 1);
    if (loaded != word)
      fail($sformatf("profile 20 loads as %h, stored %h", loaded, word));

    // Store during a pulse train
    // The train must outlast 140 core cycles of waits and six host accesses,
    // with 57 cycles to spare.
    word = random_profile(8000);
    write_staging(word);
    train = 140 + core_cycles_of_accesses(6) + 57;
    for (int index = 0; index < train; index++)
      sequencer.push_pulse(index % 2 == 0 ? 6'd1 : 6'd2, 1);
    core_cycles(40);
    access(1'b1, PROFILE_CMD, 32'h100 | 21, 3'd2, result);
    stall = result.cycles;
    if (result.error)
      fail("store posted during the pulse train got ERROR");
    $display("[%s] store posted during the pulse train in %0d data phase cycles", test_name, stall);

    // Check the waiting command
    read_register(PROFILE_CMD, data);
    expect_value("pending during the train", data[31], 1);
    expect_value("pending command profile", data[5:0], 21);
    expect_value("pending command store bit", data[8], 1);
    expect_error("second command while pending", 1, PROFILE_CMD, 32'h100 | 22);
    expect_error("staging write while pending", 1, STAGE + 8, 32'h1234_5678);
    expect_error("staging read while pending", 0, STAGE + 12);
    core_cycles(100);
    read_register(PROFILE_CMD, data);
    expect_value("pending late in the train", data[31], 1);
    sequencer.drain();
    train_end = drive.cycle;
    wait_profile_command();
    $display("[%s] store completed %0d cycles after the train", test_name, drive.cycle - train_end);
    drive.write_profile(21, word);
    profiles[21] = word;

    // Check the refused commands
    sequencer.push_pulse(6'd21, 30);
    sequencer.push_idle(12);
    sequencer.drain();
    load_profile(22, loaded);
    if (loaded != profiles[22])
      fail($sformatf("profile 22 loads as %h after a refused store, stored %h", loaded, profiles[22]));
    load_profile(21, loaded);
    if (loaded != word)
      fail($sformatf("profile 21 loads as %h, stored %h", loaded, word));

    // Store into a playing profile
    word = random_profile(8000);
    write_staging(word);
    sequencer.push_pulse(6'd3, 300);
    core_cycles(20);
    write_register(PROFILE_CMD, 32'h100 | 3);
    wait_profile_command();
    drive.write_profile(3, word);
    profiles[3] = word;
    sequencer.drain();
    sequencer.push_pulse(6'd4, 2);
    sequencer.push_pulse(6'd3, 20);
    sequencer.push_idle(12);
    sequencer.drain();

    // Store between short pulses
    for (int round = 0; round < 6; round++) begin
      word = random_profile(8000);
      sequencer.set_traffic(1, 64'h0f6, 1, 4, 20);
      write_staging(word);
      write_register(PROFILE_CMD, 32'h100 | 3);
      wait_profile_command();
      sequencer.set_traffic(0, '0, 1, 1, 0);
      sequencer.drain();
      drive.write_profile(3, word);
      profiles[3] = word;
      sequencer.push_pulse(6'd3, 5);
      sequencer.push_idle(1);
      sequencer.push_pulse(6'd3, 5);
      sequencer.drain();
    end
    expect_register("IRQ_STATUS profile_done", IRQ_STATUS, 32'h1 << PROFILE_DONE, 32'h1 << PROFILE_DONE);
    write_register(IRQ_STATUS, 32'h1 << PROFILE_DONE);
    expect_register("IRQ_STATUS after clear", IRQ_STATUS, 32'h0, 32'h1 << PROFILE_DONE);
    sequencer.push_idle(12);
    sequencer.drain();
    $display("[%s] %0d outputs compared", test_name, drive.compared);
  endtask

  // Reset tests
  task automatic run_resets();
    logic [31:0] expected;
    logic [31:0] values[8];
    logic [15:0] addresses[8];
    result_t result;
    int tag;
    int train;
    int offsets;
    bit [255:0] old_word;
    bit [255:0] new_word;
    bit [255:0] loaded;
    string when;

    bring_up();
    store_profile(8, nominal_profile(taps));
    for (int profile = 0; profile < 4; profile++)
      store_profile(profile, random_profile(6000));
    sequencer.set_traffic(1, 64'h00f, 1, 12, 15);

    // Core reset in mid-traffic
    pulse_resets(1, 0, 4'h0);
    sequencer.set_traffic(0, '0, 1, 1, 0);
    first_access_after_core_reset();
    wait_aligned();
    expect_register("ALIGN_ERRORS after core reset", ALIGN_ERRORS, 32'h0);
    expect_register("REC_STATUS after core reset", REC_STATUS, 32'h0);
    expect_register("TRAIN_STATUS after core reset", TRAIN_STATUS, 32'h0);
    $display("[%s] core reset alone in mid-traffic", test_name);

    // Fabric reset in traffic
    sequencer.set_traffic(1, 64'h00f, 1, 12, 15);
    write_register(IRQ_ENABLE, 32'h15);
    pulse_resets(0, 1, 4'h0);
    tag = host.post(1'b0, IRQ_ENABLE, '0, 3'd2);
    host_collect(tag, result);
    expect_outcome("first read after hresetn", result);
    if (result.error)
      read_register(IRQ_ENABLE, result.rdata);
    expect_value("IRQ_ENABLE kept over hresetn", result.rdata, 32'h15);
    write_register(IRQ_ENABLE, 32'h0);
    $display("[%s] fabric reset alone in mid-traffic", test_name);

    // Lane resets alone in mid-traffic
    for (int lane = 0; lane < 4; lane++) begin
      pulse_resets(0, 0, 4'h1 << lane);
      tag = host.post(1'b0, LANE_STATUS, '0, 3'd2);
      host_collect(tag, result);
      wait_aligned();
    end
    expect_register("ALIGN_ERRORS after four lane resets", ALIGN_ERRORS, 32'd4);
    $display("[%s] lane resets alone in mid-traffic", test_name);

    // Fabric reset inside transfers
    // Three falls per hclk cycle cover the address phase and a cycle past
    // the longest data phase with OKAY.
    addresses = '{TRAIN_DELAY, TRAIN_RANGE, TRAIN_STEP, TRAIN_EPS, IRQ_ENABLE, STAGE, STAGE + 4, STAGE + 28};
    for (int offset = 0; offset < 3 * (okay_cycles + 2); offset++)
      for (int kind = 0; kind < 2; kind++) begin
        for (int index = 0; index < 8; index++) begin
          values[index] = $urandom & register_mask(addresses[index]);
          write_register(addresses[index], values[index]);
        end
        expected = ~values[1] & register_mask(TRAIN_RANGE);
        hclk_cycles(1);
        tag = host.post(kind == 0, TRAIN_RANGE, expected, 3'd2);
        when = $sformatf("%0d cycles and %0.1f ns after the address phase", offset / 3, 0.3 + 0.8 * (offset % 3));
        hclk_cycles(1 + offset / 3);
        #(0.3 + 0.8 * (offset % 3));
        hresetn = 1'b0;
        #(RESET_LENGTH);
        hresetn = 1'b1;

        // Check the cut transfer
        tag = host.post(1'b0, TRAIN_RANGE, '0, 3'd2);
        host_collect(tag, result);
        if (result.dropped)
          fail($sformatf("first access after hresetn at %s failed", when));
        else
          expect_outcome($sformatf("first access after hresetn at %s", when), result);
        check_length($sformatf("first access after hresetn at %s", when), result, 0, result.error);
        if (result.error)
          read_register(TRAIN_RANGE, result.rdata);
        if (kind == 0 && result.rdata !== values[1] && result.rdata !== expected)
          fail($sformatf("TRAIN_RANGE reads 0x%08h after hresetn at %s, wrote 0x%08h over 0x%08h",
                         result.rdata, when, expected, values[1]));
        if (kind == 1 && result.rdata !== values[1])
          fail($sformatf("TRAIN_RANGE changed by a read cut by hresetn at %s", when));
        for (int index = 0; index < 8; index++)
          if (index != 1)
            expect_register("register beside a cut transfer", addresses[index], values[index]);
      end
    $display("[%s] fabric reset in each cycle of a transfer", test_name);

    // Core reset inside transfers
    // A reset falls in every core cycle from the post to the end of the
    // longest address and data phase with OKAY.
    offsets = int'($floor((okay_cycles + 1) * hclk_period / core_period));
    for (int offset = 0; offset < offsets; offset++) begin
      sequencer.set_traffic(1, 64'h00f, 1, 12, 15);
      write_register(TRAIN_DELAY, 32'h155);
      hclk_cycles(1);
      fork
        begin
          tag = host.post(offset % 2 == 0, TRAIN_DELAY, 32'h2aa, 3'd2);
          host_collect(tag, result);
        end
        begin
          core_cycles(1 + offset);
          sequencer.set_traffic(0, '0, 1, 1, 0);
          pulse_resets(1, 0, 4'h0);
        end
      join
      if (result.dropped)
        fail($sformatf("transfer cut by core reset at offset %0d was dropped", offset));
      check_length($sformatf("transfer cut by core reset at offset %0d", offset), result);
      if (!result.error && offset % 2 == 1 && result.rdata !== 32'h155 && result.rdata !== 32'h0)
        fail($sformatf("read cut by core reset at offset %0d returned 0x%08h with OKAY", offset, result.rdata));
      first_access_after_core_reset(offset % 2 == 0 && !result.error ? 32'h2aa : 32'h0);
    end
    $display("[%s] core reset in each cycle of a transfer", test_name);

    // Core reset during a store
    wait_aligned();
    for (int offset = 0; offset < 24; offset += 3) begin
      old_word = random_profile(8000);
      store_profile(5, old_word);
      new_word = random_profile(8000);
      write_staging(new_word);

      // Outlast 10 core cycles and the command's access, with 16 to spare
      train = 10 + core_cycles_of_accesses(1) + 16;
      for (int index = 0; index < train; index++)
        sequencer.push_pulse(index % 2 == 0 ? 6'd1 : 6'd2, 1);
      core_cycles(10);
      write_register(PROFILE_CMD, 32'h100 | 5);
      sequencer.drain();
      core_cycles(offset);
      pulse_resets(1, 0, 4'h0);
      hclk_cycles(6);
      load_profile(5, loaded);
      if (loaded != old_word && loaded != new_word)
        fail($sformatf("profile 5 holds %h after a core reset during its store, neither old nor new", loaded));
      for (int profile = 0; profile < 4; profile++) begin
        load_profile(profile, loaded);
        if (loaded != profiles[profile])
          fail($sformatf("profile %0d changed by a core reset during a store", profile));
      end
      drive.write_profile(5, loaded);
      profiles[5] = loaded;
    end
    $display("[%s] core reset during a pending store", test_name);

    // Lane resets at each phase
    wait_aligned();
    for (int offset = 0; offset < 8; offset++) begin
      @(posedge rx_clk[offset % 4]);
      #(0.2 * offset);
      pulse_resets(0, 0, 4'h1 << (offset % 4));
      wait_aligned();
    end
    expect_register("ALIGN_ERRORS after phased lane resets", ALIGN_ERRORS, 32'd8);

    // All resets together
    sequencer.set_traffic(1, 64'h00f, 1, 12, 15);
    core_cycles(200);
    sequencer.set_traffic(0, '0, 1, 1, 0);
    pulse_resets(1, 1, 4'hf);
    first_access_after_core_reset();
    wait_aligned();
    record_pulse(8, 40, 64, 16);
    $display("[%s] all resets together", test_name);
    scan_mode_resets();
  endtask

  // Lone slave with hready tied to hreadyout
  task automatic run_host_loop();
    logic [31:0] data;
    result_t result;
    int lengths[2];
    string responses;

    // Power up with every reset low
    // hresetn falls just after time zero, because a simulated asynchronous
    // clear acts only on the falling edge.
    hresetn = 1'b1;
    #(0.05);
    hresetn = 1'b0;
    sequencer.push_idle(64);

    // Show the first edges
    #(0.95);
    responses = $sformatf("%b%b", hreadyout, hresp);
    for (int count = 0; count < 3; count++) begin
      @(posedge hclk);
      #(0.1);
      responses = {responses, $sformatf(" %b%b", hreadyout, hresp)};
    end
    $display("[%s] power-up: hreadyout and hresp %s, before and after edges 1 to 3", test_name, responses);

    // Release hresetn and core_rst_n together
    #(RESET_LENGTH + 0.1 - $realtime);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("[%s] resets together for 40 ns", test_name);

    // Cut writes held by the timed reset
    cut_held_write(3, 4);
    cut_held_write(3, 3);
    cut_held_write(4, 4);
    hclk_cycles(3);
    expect_register("IRQ_ENABLE after the held writes", IRQ_ENABLE, 32'h0);

    // Bring the core up
    expect_register("ID", ID, ID_VALUE);
    read_register(CONFIG, data);
    taps = data[2:0];
    main_tap = data[5:4];
    drive.start(taps);
    store_profile(8, nominal_profile(taps));

    measure_data_phases(lengths);

    access_after_rise();
    cut_by_hresetn(lengths);
    presented_in_reset();

    // Reset the host and the core together
    write_register(TRAIN_EPS, 32'h0012_3456);
    sequencer.set_traffic(1, 64'h100, 1, 12, 15);
    core_cycles(100);
    sequencer.set_traffic(0, '0, 1, 1, 0);
    pulse_resets(1, 1, 4'h0);
    first_access_after_core_reset();
    expect_register("TRAIN_EPS after hresetn and core_rst_n", TRAIN_EPS, 32'h0);
    $display("[%s] hresetn and core_rst_n together in mid-traffic", test_name);

    // Drive a pulse
    store_profile(8, nominal_profile(taps));
    sequencer.push_pulse(6'd8, 40);
    sequencer.push_idle(12);
    sequencer.drain();
  endtask

  // Measure the data phases of each kind
  // An access alone follows 8 idle cycles, by which the last acknowledge has
  // fallen. The burst shows the wait behind another access.
  task automatic measure_data_phases(output int lengths[2]);
    result_t result;
    int tags[3];
    int alone[2];
    int behind[2];

    hclk_cycles(8);
    access(1'b1, TRAIN_EPS, 32'h0011_2233, 3'd2, result);
    check_length("write alone", result, 0);
    lengths[0] = result.cycles;
    hclk_cycles(8);
    access(1'b0, TRAIN_EPS, '0, 3'd2, result);
    check_length("read alone", result, 0);
    expect_value("TRAIN_EPS read back", result.rdata, 32'h0011_2233);
    lengths[1] = result.cycles;
    hclk_cycles(8);
    access(1'b1, ID, 32'h1, 3'd2, result);
    expect_value("write to ID alone, error", result.error, 1);
    check_length("write to ID alone", result, 0);
    alone[0] = result.cycles;
    hclk_cycles(8);
    access(1'b0, ID, '0, 3'd1, result);
    expect_value("read of a wrong size alone, error", result.error, 1);
    check_length("read of a wrong size alone", result, 0, 1);
    alone[1] = result.cycles;

    // Queue three accesses back to back
    tags[0] = host.post(1'b0, ID, '0, 3'd2);
    tags[1] = host.post(1'b1, ID, 32'h1, 3'd2);
    tags[2] = host.post(1'b0, TRAIN_EPS, '0, 3'd2);
    host_collect(tags[0], result);
    host_collect(tags[1], result);
    expect_value("write to ID behind a read, error", result.error, 1);
    check_length("write to ID behind a read", result);
    behind[0] = result.cycles;
    host_collect(tags[2], result);
    expect_value("read behind a refused write, error", result.error, 0);
    check_length("read behind a refused write", result);
    behind[1] = result.cycles;
    $display("[%s] data phases alone: write %0d, read %0d, ERROR from the core %0d, ERROR from the slave %0d cycles",
             test_name, lengths[0], lengths[1], alone[0], alone[1]);
    $display("[%s] data phases behind another access: ERROR from the core %0d, read %0d cycles", test_name,
             behind[0], behind[1]);
  endtask

  // Cut a write held by the timed reset
  // hresetn has just risen. It falls again before edge 5, so the data phase is
  // pending in reset, the state in which the looped bus of release 1.0 stayed
  // stuck.
  task automatic cut_held_write(input int sample_edge, input int fall_edge);
    result_t result;
    int tag;

    hclk_cycles(sample_edge - 2);
    #(0.2);
    tag = host.post(1'b1, IRQ_ENABLE, 32'h1f, 3'd2);
    hclk_cycles(fall_edge - sample_edge + 2);
    #(0.3);
    expect_value("hreadyout with a write held by the timed reset", hreadyout, 0);
    hresetn = 1'b0;
    #(RESET_LENGTH);
    hresetn = 1'b1;
    host_collect(tag, result);
    expect_value("write held by the timed reset, dropped by the master", result.dropped, 1);
    $display("[%s] write sampled at edge %0d after hresetn rose, held and cut by hresetn after edge %0d", test_name,
             sample_edge, fall_edge);
  endtask

  // Present an access at each edge after hresetn rises
  // The second phase puts the rise 600 ps before an edge, which then may act
  // as edge 1 and move the counts.
  task automatic access_after_rise();
    realtime phases[2] = '{0.3, 1.9};
    realtime edge_zero;
    logic [31:0] previous;
    logic [31:0] value;
    result_t result;
    int tag;
    string what;

    host.present_in_reset = 1;
    foreach (phases[phase])
      for (int sample_edge = 1; sample_edge <= 5; sample_edge++) begin
        previous = 32'h0050_0000 | 32'(sample_edge << 4) | 32'(phase);
        value = ~previous & 32'h00ff_ffff;
        write_register(TRAIN_EPS, previous);
        @(posedge hclk);
        #(0.3);
        hresetn = 1'b0;

        // Time the address phase from the edge before the rise
        hclk_cycles(15);
        if (sample_edge == 1) begin
          #(0.2);
          tag = host.post(1'b1, TRAIN_EPS, value, 3'd2);
        end
        @(posedge hclk);
        edge_zero = $realtime;
        if (sample_edge == 2) begin
          #(0.2);
          tag = host.post(1'b1, TRAIN_EPS, value, 3'd2);
          #(phases[phase] - 0.2);
        end else begin
          #(phases[phase]);
        end
        hresetn = 1'b1;
        if (sample_edge >= 3) begin
          hclk_cycles(sample_edge - 2);
          #(0.2);
          tag = host.post(1'b1, TRAIN_EPS, value, 3'd2);
        end
        host_collect(tag, result);

        // Check the response and the register
        what = $sformatf("write at hclk edge %0d after hresetn rose %0.1f ns before an edge", sample_edge,
                         hclk_period - phases[phase]);
        expect_value($sformatf("%s, hclk edges from the rise", what),
                     int'((result.sampled - edge_zero) / hclk_period), sample_edge);
        expect_outcome(what, result);
        check_length(what, result, 0, result.error);
        expect_register(what, TRAIN_EPS, result.error ? previous : value);
        $display("[%s] %s: %s in %0d cycles", test_name, what, response_name(result), result.cycles);
      end
    host.present_in_reset = 0;
  endtask

  // Cut a write and a read with hresetn in each cycle
  // A write must be carried out whole with its own data or not at all, since
  // the master drives zero write data in reset.
  task automatic cut_by_hresetn(input int lengths[2]);
    string kinds[2] = '{"write", "read"};
    realtime delays[2] = '{0.3, 1.9};
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    result_t result;
    int tag;
    int carried;
    string what;

    for (int kind = 0; kind < 2; kind++) begin
      carried = 0;
      for (int offset = -1; offset <= lengths[kind]; offset++)
        foreach (delays[delay]) begin
          previous = 32'h00a0_0000 | 32'((offset + 2) << 4) | 32'(delay);
          value = ~previous & 32'h00ff_ffff;
          write_register(TRAIN_EPS, previous);
          @(posedge hclk);
          #(0.2);
          tag = host.post(kind == 0, TRAIN_EPS, value, 3'd2);
          hclk_cycles(2 + offset);
          #(delays[delay]);
          hresetn = 1'b0;
          #(RESET_LENGTH);
          hresetn = 1'b1;
          host_collect(tag, result);
          hclk_cycles(3);
          read_register(TRAIN_EPS, data);

          // Check the register
          what = $sformatf("%s cut by hresetn %0.1f ns after edge %0d of its data phase", kinds[kind], delays[delay],
                           offset);
          if (kind == 0 && data !== previous && data !== value)
            fail($sformatf("TRAIN_EPS reads 0x%08h after a %s, wrote 0x%08h over 0x%08h", data, what, value, previous));
          if (kind == 1)
            expect_value($sformatf("TRAIN_EPS after a %s", what), data, previous);
          if (!result.dropped && kind == 0)
            expect_value($sformatf("TRAIN_EPS after a %s with %s", what, response_name(result)), data,
                         result.error ? previous : value);
          if (!result.dropped && kind == 1 && !result.error)
            expect_value($sformatf("data of a %s", what), result.rdata, previous);
          if (kind == 0 && data === value)
            carried++;
        end
      if (kind == 0)
        $display("[%s] write cut by hresetn in each cycle, %0d of %0d carried out", test_name, carried,
                 2 * (lengths[kind] + 2));
      else
        $display("[%s] read cut by hresetn in each cycle", test_name);
    end
  endtask

  // Present transfers while hresetn is low
  task automatic presented_in_reset();
    result_t result;
    int tags[2];

    write_register(TRAIN_EPS, 32'h0033_3333);
    host.present_in_reset = 1;
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    hclk_cycles(4);
    #(0.2);
    tags[0] = host.post(1'b1, TRAIN_EPS, 32'h00cc_cccc, 3'd2);
    tags[1] = host.post(1'b0, TRAIN_EPS, '0, 3'd2);
    host_collect(tags[0], result);
    expect_outcome("write presented in hresetn", result);
    host_collect(tags[1], result);
    expect_outcome("read presented in hresetn", result);
    #(hresetn_fell + RESET_LENGTH - $realtime);
    hresetn = 1'b1;
    host.present_in_reset = 0;
    hclk_cycles(3);
    expect_register("TRAIN_EPS after a write presented in hresetn", TRAIN_EPS, 32'h0033_3333);
    $display("[%s] transfers presented in hresetn", test_name);
  endtask

  // Resets with scan_mode at 1
  // The synchronizers then bypass their asynchronous pairs, so each domain
  // reset follows its port after two edges in both directions.
  task automatic scan_mode_resets();
    result_t result;
    int tag;
    int cycles[2];
    int edges;
    logic [31:0] errors_before;
    logic [31:0] errors;

    // Time an access in the first cycles after hresetn in each mode
    // Without scan_mode a read sampled at edge 2 gets ERROR, so the data
    // phases are compared on a read sampled at edge 3.
    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = 1'(mode);
      @(posedge hclk);
      #(0.3);
      hresetn = 1'b0;
      #(RESET_LENGTH);
      @(posedge hclk);
      #(0.3);
      hresetn = 1'b1;
      tag = host.post(1'b0, ID, '0, 3'd2);
      host_collect(tag, result);
      if (mode == 0) begin
        expect_outcome("read in the first cycle after hresetn", result);
      end else begin
        expect_value("read after hresetn with scan_mode 1, error", result.error, 0);
        expect_value("read after hresetn with scan_mode 1", result.rdata, ID_VALUE);
      end

      // Sample the read at edge 3
      @(posedge hclk);
      #(0.3);
      hresetn = 1'b0;
      #(RESET_LENGTH);
      @(posedge hclk);
      #(0.3);
      hresetn = 1'b1;
      @(posedge hclk);
      #(0.2);
      tag = host.post(1'b0, ID, '0, 3'd2);
      host_collect(tag, result);
      expect_value("edge that sampled the read after hresetn", edge_number(hresetn_rose, result.sampled), 3);
      expect_value($sformatf("read at edge 3 after hresetn with scan_mode %0d, error", mode), result.error, 0);
      expect_value($sformatf("read at edge 3 after hresetn with scan_mode %0d", mode), result.rdata, ID_VALUE);
      check_length($sformatf("read at edge 3 after hresetn with scan_mode %0d", mode), result, 0);
      cycles[mode] = result.cycles;
    end
    $display("[%s] read at edge 3 after hresetn: %0d data phase cycles, %0d with scan_mode", test_name,
             cycles[0], cycles[1]);

    // Compare the two reads
    // A read sampled at edge 3 raises its request at edge 5 in both modes,
    // two edges after its address phase, so scan_mode saves no cycle.
    expect_value("data phase cycles saved by scan_mode after hresetn", cycles[0] - cycles[1], 0);

    // Count the core edges from the port to the output
    sequencer.set_traffic(0, '0, 1, 1, 0);
    sequencer.drain();
    sequencer.push_idle(int'(RESET_LENGTH / core_period) + 40);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    edges = 0;
    do begin
      @(negedge core_clk);
      edges++;
    end while (dac_valid === 1'b1 && edges < 8);
    expect_value("edges from core_rst_n low to dac_valid low with scan_mode", edges, 3);
    #(RESET_LENGTH);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;
    do begin
      @(negedge core_clk);
      edges++;
    end while (dac_valid !== 1'b1 && edges < 20);
    expect_value("edges from core_rst_n high to dac_valid high with scan_mode", edges, 3 + drive.latency);
    $display("[%s] core reset with scan_mode: output low after 3 edges, first output at edge %0d", test_name, edges);

    // Restart one lane
    wait_aligned();
    read_register(ALIGN_ERRORS, errors_before);
    pulse_resets(0, 0, 4'h4);
    wait_aligned();
    read_register(ALIGN_ERRORS, errors);
    expect_value("alignment errors after a lane reset with scan_mode", errors - errors_before, 1);
    scan_mode = 1'b0;
    record_pulse(8, 40, 64, 16);
    $display("[%s] resets with scan_mode", test_name);
  endtask

  // Writable bits
  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      TRAIN_DELAY: return 32'h0000_07ff;
      TRAIN_RANGE: return 32'h07ff_07ff;
      TRAIN_STEP: return 32'h0000_0007;
      TRAIN_EPS: return 32'h00ff_ffff;
      IRQ_ENABLE: return 32'h0000_001f;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // Access right after reset
  task automatic first_access_after_core_reset(input logic [31:0] delay_also = 32'h0);
    result_t result;
    logic [31:0] data;
    int tag;
    tag = host.post(1'b0, ID, '0, 3'd2);
    host_collect(tag, result);
    if (result.dropped)
      fail("first access after core reset was dropped");
    check_length("first access after core reset", result);
    if (!result.error && result.rdata !== ID_VALUE)
      fail($sformatf("ID read right after core reset returned 0x%08h with OKAY", result.rdata));
    hclk_cycles(4);
    expect_register("ID after core reset", ID, ID_VALUE);
    expect_register("IRQ_ENABLE after core reset", IRQ_ENABLE, 32'h0);
    read_register(TRAIN_DELAY, data);
    if (data !== 32'h0 && data !== delay_also)
      fail($sformatf("TRAIN_DELAY reads 0x%08h after core reset", data));
  endtask

  // Host errors and refusals
  task automatic run_host_errors();
    logic [31:0] data;
    logic [31:0] enabled;
    result_t result;
    int tag;
    int train;
    realtime change;
    realtime irq_limit;
    logic [15:0] unmapped[$];
    logic [15:0] read_only[$];

    bring_up();
    store_profile(8, nominal_profile(taps));

    // Sizes and unmapped addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error("read of a wrong size", 0, ID, 0, 3'(size));
        expect_error("write of a wrong size", 1, IRQ_ENABLE, 32'h1f, 3'(size));
      end
    expect_register("IRQ_ENABLE after refused writes", IRQ_ENABLE, 32'h0);
    unmapped = '{16'h0018, 16'h003C, 16'h0064, 16'h0088, 16'h00BC, 16'h00DC, 16'h0100, 16'h1FFC,
                  16'h6000, 16'h8000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error("read of an unmapped address", 0, unmapped[index]);
      expect_error("write of an unmapped address", 1, unmapped[index], 32'h1);
    end
    expect_register("ID at byte offset 1", 16'h0001, ID_VALUE);
    expect_register("ID at byte offset 3", 16'h0003, ID_VALUE);

    // Refuse read-only writes
    read_only = '{ID, CONFIG, LANE_STATUS, ALIGN_ERRORS, REC_STATUS, TRAIN_STATUS, TRAIN_ERROR,
                  TRAIN_COEF, TRAIN_COEF + 28, REF_BLOCK, REF_BLOCK + 16'h1FFC, CAP_BLOCK, CAP_BLOCK + 16'h1FFC};
    foreach (read_only[index])
      expect_error("write to a read-only register", 1, read_only[index], 32'hffff_ffff);
    expect_register("ID after a refused write", ID, ID_VALUE);
    expect_register("CONFIG after a refused write", CONFIG, {26'b0, 2'(main_tap), 1'b0, 3'(taps)});
    expect_register("REC_CMD reads 0", REC_CMD, 32'h0);
    expect_register("TRAIN_CMD reads 0", TRAIN_CMD, 32'h0);

    // Training refused before any recording
    write_register(TRAIN_RANGE, {16'd200, 16'd100});
    write_register(TRAIN_DELAY, 32'd20);
    expect_error("training start without a recording", 1, TRAIN_CMD, 32'h0001_0001);
    write_register(TRAIN_CMD, 32'h0001_0000);
    expect_register("TRAIN_STATUS after a start bit of 0", TRAIN_STATUS, 32'h0);

    // Recording errors
    write_register(IRQ_STATUS, 32'h1f);
    write_register(IRQ_ENABLE, 32'h1f);
    hclk_cycles(5);
    expect_value("irq with nothing pending", irq, 0);
    expect_error("arm and abort together", 1, REC_CMD, 32'h3);
    write_register(REC_CMD, 32'h2);
    expect_register("REC_STATUS after an idle abort", REC_STATUS, 32'h0);
    recording_errors();

    // Training range refusals
    record_pulse(8, 1100, 8, 4);
    training_refusals();

    // Profile command errors
    // The train must outlast 20 core cycles and 19 host accesses, with 138
    // cycles to spare.
    store_profile(9, nominal_profile(taps));
    train = 20 + core_cycles_of_accesses(19) + 138;
    for (int index = 0; index < train; index++)
      sequencer.push_pulse(index % 2 == 0 ? 6'd8 : 6'd9, 1);
    core_cycles(20);
    write_register(PROFILE_CMD, 32'd30);
    for (int slot = 0; slot < 8; slot++) begin
      expect_error("staging read while pending", 0, STAGE + 4 * slot);
      expect_error("staging write while pending", 1, STAGE + 4 * slot, 32'h5555_aaaa);
    end
    expect_error("load while pending", 1, PROFILE_CMD, 32'd31);
    read_register(PROFILE_CMD, data);
    expect_value("PROFILE_CMD while pending", data, 32'h8000_001e);
    sequencer.drain();
    wait_profile_command();
    expect_register("PROFILE_CMD after completion", PROFILE_CMD, 32'h0000_001e);

    // Interrupt status and enable
    write_register(IRQ_STATUS, 32'h1f);
    expect_register("IRQ_STATUS cleared", IRQ_STATUS, 32'h0);
    hclk_cycles(5);
    expect_value("irq with nothing pending", irq, 0);
    write_register(IRQ_ENABLE, 32'h0);
    write_register(PROFILE_CMD, 32'd8);
    wait_profile_command();
    expect_register("IRQ_STATUS profile_done", IRQ_STATUS, 32'h1 << PROFILE_DONE);
    hclk_cycles(6);
    expect_value("irq with the bit disabled", irq, 0);

    // Follow IRQ_ENABLE and IRQ_STATUS
    // irq may take one core cycle and 3 hclk cycles, and the port is read one
    // edge later.
    irq_limit = core_period + 4 * hclk_period;
    write_register(IRQ_ENABLE, 32'h1 << PROFILE_DONE);
    change = $realtime;
    while (irq !== 1'b1 && $realtime < change + irq_limit)
      @(posedge hclk);
    expect_value("irq after enable", irq, 1);
    write_register(IRQ_STATUS, 32'h1 << PROFILE_DONE);
    change = $realtime;
    while (irq !== 1'b0 && $realtime < change + irq_limit)
      @(posedge hclk);
    expect_value("irq after clear", irq, 0);
    write_register(IRQ_ENABLE, 32'h0);

    // Transfers around hresetn
    host.present_in_reset = 1;
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    tag = host.post(1'b1, IRQ_ENABLE, 32'h0a, 3'd2);
    #(RESET_LENGTH);
    hresetn = 1'b1;
    host_collect(tag, result);
    expect_outcome("write held over hresetn", result);
    hclk_cycles(3);
    expect_register("write held over hresetn", IRQ_ENABLE, result.error ? 32'h0 : 32'h0a);
    enabled = result.error ? 32'h0 : 32'h0a;
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    #(RESET_LENGTH);
    hresetn = 1'b1;
    tag = host.post(1'b0, ID, '0, 3'd2);
    host_collect(tag, result);
    expect_outcome("read in the first cycle after hresetn", result);
    if (!result.error)
      expect_value("read in the first cycle after hresetn", result.rdata, ID_VALUE);
    for (int offset = 0; offset < 4; offset++) begin
      hresetn = 1'b0;
      #(RESET_LENGTH);
      hresetn = 1'b1;
      hclk_cycles(offset);
      tag = host.post(1'b1, IRQ_ENABLE, offset, 3'd2);
      host_collect(tag, result);
      expect_outcome($sformatf("write %0d cycles after hresetn", offset), result);
      if (!result.error)
        enabled = offset;
      expect_register("write after hresetn", IRQ_ENABLE, enabled);
    end
    responses_across_hresetn();
    host.present_in_reset = 0;

    // Another slave holds hready low
    for (int wait_states = 1; wait_states < 6; wait_states++) begin
      host.post_foreign(wait_states);
      tag = host.post(1'b1, TRAIN_EPS, 32'h100 * wait_states, 3'd2);
      host_collect(tag, result);
      expect_value("write behind another slave, error", result.error, 0);
      host.post_foreign(wait_states);
      tag = host.post(1'b0, TRAIN_EPS, '0, 3'd2);
      host_collect(tag, result);
      expect_value("read behind another slave", result.rdata, 32'h100 * wait_states);
    end

    // Access during core reset
    core_rst_n = 1'b0;
    hclk_cycles(8);
    expect_error("read while the core is in reset", 0, ID);
    expect_error("write while the core is in reset", 1, IRQ_ENABLE, 32'h1);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    hclk_cycles(8);
    expect_register("IRQ_ENABLE after a write during core reset", IRQ_ENABLE, 32'h0);
    wait_aligned();
    $display("[%s] access errors done", test_name);
  endtask

  // Cut each response cycle with hresetn
  // The master keeps its transfer through the reset, so the slave must finish
  // every ERROR response it has begun with its second cycle.
  task automatic responses_across_hresetn();
    result_t result;
    int tag;
    string what;

    // Cut at each half cycle up to two cycles past the longest ERROR
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 2 * (core_error_cycles + 3); offset++) begin
        what = kind == 0 ? "read of a wrong size" : kind == 1 ? "write to ID" : "read of ID";
        hclk_cycles(3);
        tag = host.post(kind == 1, ID, 32'h5555_aaaa, kind == 0 ? 3'd1 : 3'd2);
        hclk_cycles(offset / 2);
        #(offset % 2 == 0 ? 0.3 : 1.6);
        hresetn = 1'b0;
        #(RESET_LENGTH);
        hresetn = 1'b1;
        host_collect(tag, result);
        if (result.dropped)
          fail($sformatf("%s cut by hresetn at offset %0d was dropped", what, offset));
        else if (kind < 2 && !result.error)
          fail($sformatf("%s cut by hresetn at offset %0d got OKAY", what, offset));
        else if (kind == 2 && !result.error && result.rdata !== ID_VALUE)
          fail($sformatf("%s cut by hresetn at offset %0d returned 0x%08h", what, offset, result.rdata));
      end
    hclk_cycles(3);
    expect_register("ID after responses cut by hresetn", ID, ID_VALUE);
    expect_register("IRQ_ENABLE after responses cut by hresetn", IRQ_ENABLE, 32'h3);
    $display("[%s] responses cut by hresetn at each cycle", test_name);
  endtask

  // Recording errors
  task automatic recording_errors();
    logic [31:0] status;
    longint after;

    // Abort while armed
    arm_recording(after);
    expect_error("arm while armed", 1, REC_CMD, 32'h1);
    expect_error("block read while armed", 0, CAP_BLOCK);
    expect_error("reference read while armed", 0, REF_BLOCK + 4);
    write_register(REC_CMD, 32'h2);
    expect_register("REC_STATUS after abort while armed", REC_STATUS, 32'h10, 32'h1f);

    // Abort while running
    arm_recording(after);
    sequencer.push_pulse(6'd8, 100);
    core_cycles(40);
    read_register(REC_STATUS, status);
    expect_value("REC_STATUS running", status[4:0], 5'b00010);
    expect_error("arm while running", 1, REC_CMD, 32'h1);
    expect_error("capture read while running", 0, CAP_BLOCK + 16'h100);
    expect_error("training start while running", 1, TRAIN_CMD, 32'h0001_0001);
    write_register(REC_CMD, 32'h2);
    expect_register("REC_STATUS after abort while running", REC_STATUS, 32'h10, 32'h1f);
    expect_register("IRQ_STATUS after aborts", IRQ_STATUS, 32'h0, (32'h1 << RECORD_DONE) | (32'h1 << RECORD_ERROR));
    expect_error("training start after an abort", 1, TRAIN_CMD, 32'h0001_0001);
    read_register(CAP_BLOCK + 8, status);
    sequencer.drain();

    // Alignment loss during a recording
    arm_recording(after);
    sequencer.push_pulse(6'd8, 100);
    core_cycles(200);
    pulse_resets(0, 0, 4'h4);
    wait_recording(status);
    expect_value("REC_STATUS after alignment loss", status[4:0], 5'b01000);
    expect_register("IRQ_STATUS after alignment loss", IRQ_STATUS, (32'h1 << RECORD_ERROR) | (32'h1 << ALIGN_ERROR),
                    (32'h1 << RECORD_DONE) | (32'h1 << RECORD_ERROR) | (32'h1 << ALIGN_ERROR));
    expect_error("training start after an alignment loss", 1, TRAIN_CMD, 32'h0001_0001);
    write_register(IRQ_STATUS, 32'h1f);
    sequencer.drain();
    wait_aligned();

    // Start without alignment
    rx_rst_n[1] = 1'b0;
    #(RESET_LENGTH);
    arm_recording(after);
    sequencer.push_pulse(6'd8, 20);
    wait_recording(status);
    expect_value("REC_STATUS when not aligned at the start", status[4:0], 5'b01000);
    rx_rst_n[1] = 1'b1;
    sequencer.drain();
    write_register(IRQ_STATUS, 32'h1f);
    wait_aligned();
  endtask

  // Training refusals
  task automatic training_refusals();
    int delay;
    logic [31:0] data;

    delay = 20;
    write_register(TRAIN_STEP, 0);
    write_register(TRAIN_EPS, 64);
    write_register(TRAIN_DELAY, delay);

    // Range limits
    write_register(TRAIN_RANGE, {16'd100, 16'd101});
    expect_error("training with n0 > n1", 1, TRAIN_CMD, 32'h0001_0001);
    write_register(TRAIN_DELAY, 0);
    write_register(TRAIN_RANGE, {16'd100, 16'(taps - 2)});
    expect_error("training with a regressor below sample 0", 1, TRAIN_CMD, 32'h0001_0001);
    write_register(TRAIN_DELAY, 2047 - 100 + 1);
    write_register(TRAIN_RANGE, {16'd100, 16'd0});
    expect_error("training with a regressor past sample 2047", 1, TRAIN_CMD, 32'h0001_0001);
    write_register(TRAIN_DELAY, delay);
    write_register(TRAIN_RANGE, {16'd200, 16'd100});
    expect_error("training with no passes", 1, TRAIN_CMD, 32'h0000_0001);
    expect_register("TRAIN_STATUS after refusals", TRAIN_STATUS, 32'h0);

    // Range limits that are accepted
    train(0, taps - 1, taps + 40, 0, 64, 1, 0, 0, 1);
    train(2047 - 140, 100, 140, 0, 64, 1, 0, 0, 1);
    train(delay, 2047 - delay - 40, 2047 - delay, 0, 64, 1, 0, 0, 1);

    // Busy errors
    write_register(TRAIN_DELAY, delay);
    write_register(TRAIN_RANGE, {16'd1500, 16'd100});
    write_register(TRAIN_CMD, 32'h0002_0001);
    expect_error("training start while busy", 1, TRAIN_CMD, 32'h0001_0001);
    expect_error("delay write while busy", 1, TRAIN_DELAY, 32'd3);
    expect_error("range write while busy", 1, TRAIN_RANGE, 32'd3);
    expect_error("step write while busy", 1, TRAIN_STEP, 32'd3);
    expect_error("eps write while busy", 1, TRAIN_EPS, 32'd3);
    expect_error("coefficient read while busy", 0, TRAIN_COEF + 8);
    expect_error("arm while training", 1, REC_CMD, 32'h1);
    expect_error("block read while training", 0, REF_BLOCK);
    read_register(TRAIN_STATUS, data);
    expect_value("TRAIN_STATUS busy", data[1:0], 2'b01);
    expect_register("TRAIN_DELAY kept while busy", TRAIN_DELAY, delay);
    do begin
      hclk_cycles(200);
      read_register(TRAIN_STATUS, data);
    end while (data[0]);
    expect_value("passes after busy refusals", data[19:16], 2);
    $display("[%s] training refusals done", test_name);
  endtask

  // Check the scan outputs
  always @(posedge core_clk)
    if (core_rst_n && !scan_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h in functional mode", scan_out));

  // Check the slave outputs in reset
  // The slave reset is synchronized, so the outputs are judged from the fifth
  // hclk edge after hresetn falls.
  int hresetn_edges = 0;
  always @(posedge hclk) begin
    if (hresetn) begin
      hresetn_edges <= 0;
    end else begin
      hresetn_edges <= hresetn_edges + 1;
      if (hresetn_edges >= 5 && !host.present_in_reset && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("hreadyout %b, hresp %b, irq %b while hresetn is low", hreadyout, hresp, irq));
    end
  end

  // Check each edge while hresetn is low
  // Without a falling hresetn at power-up, a simulated asynchronous clear acts
  // only at the first edge, so the count starts one edge later there.
  bit          bus_phase = 0;
  bit          bus_known = 0;
  bit          response_due = 0;
  logic [1:0]  response_expected = 2'b11;
  logic [1:0]  response_also = 2'b11;
  realtime     hresetn_seen_high = -1.0;
  realtime     reset_reported = -1.0;

  always @(posedge hclk) begin
    int number;
    bit wrong;
    if (hresetn === 1'b0) begin
      if (hresetn_fell < hresetn_seen_high)
        number = 0;
      else
        number = edge_number(hresetn_fell, $realtime) - (hresetn_fell_seen ? 0 : 1);

      // Judge the outputs of the last edge
      if (response_due)
        wrong = {hreadyout, hresp} !== response_expected && {hreadyout, hresp} !== response_also;
      else
        wrong = (number >= 3 && hreadyout !== 1'b1) || (number >= 4 && (hresp !== 1'b0 || irq !== 1'b0));
      if (wrong && reset_reported != hresetn_fell) begin
        reset_reported = hresetn_fell;
        fail($sformatf("hreadyout %b, hresp %b, irq %b after edge %0d of hresetn low, expected %s", hreadyout, hresp,
                       irq, number - 1, !response_due ? "hreadyout 1 from edge 2, hresp and irq 0 from edge 3"
                       : response_also == response_expected ? $sformatf("hreadyout %b, hresp %b",
                       response_expected[1], response_expected[0]) : "the first ERROR cycle or a completion"));
      end

      // Expect an ERROR cycle
      // A waiting data phase whose acknowledge arrives at edge 1 completes
      // there instead, and the port cannot tell that edge apart.
      response_due = 0;
      if (number >= 1) begin
        if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
          response_due = 1;
          response_expected = 2'b01;
          response_also = 2'b01;
        end else if (bus_known && bus_phase && hreadyout === 1'b0 && hresp === 1'b1) begin
          response_due = 1;
          response_expected = 2'b11;
          response_also = 2'b11;
        end else if (bus_known && bus_phase && hreadyout === 1'b0 && hresp === 1'b0 && number == 1) begin
          response_due = 1;
          response_expected = 2'b01;
          response_also = 2'b10;
        end
      end
    end else begin
      response_due = 0;
      hresetn_seen_high = $realtime;
    end

    // Follow the data phase
    if (hready === 1'b1) begin
      bus_phase = hsel === 1'b1 && htrans[1] === 1'b1;
      bus_known = 1;
    end
  end

  // Check the ERROR response pair
  // The second ERROR cycle (hreadyout and hresp 1) must follow the first
  // (hreadyout 0, hresp 1) at every edge, in reset as well, because the
  // early reset view reaches hresp without a clock.
  logic [1:0]  response_before = 2'b10;
  bit          response_seen = 0;
  always @(posedge hclk) begin
    if (response_seen && {hreadyout, hresp} === 2'b11 && response_before !== 2'b01
        && !$isunknown(response_before))
      fail($sformatf("second ERROR cycle after hreadyout %b, hresp %b", response_before[1], response_before[0]));
    response_before = {hreadyout, hresp};
    response_seen = 1;
  end

  // Watch for a stuck bus
  // Every data phase ends within 16 cycles, so 16 cycles of hreadyout at 0
  // can only be a bus that does not recover.
  int          ready_low = 0;
  always @(posedge hclk) begin
    ready_low = hreadyout === 1'b1 ? 0 : ready_low + 1;
    if (ready_low == 16) begin
      fail("hreadyout stuck at 0 for 16 hclk cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(1_000_000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Choose the run
  initial begin
    real period;
    period = core_period;
    void'($value$plusargs("period_ns=%f", period));
    set_periods(period);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    host.loop_ready = $test$plusargs("hready_loop");
    $display("[%s] core clock period %0.6f ns", test_name, core_period);
    $display("[%s] lane clock periods %0.6f ns at +200 ppm and %0.6f ns at -200 ppm, hclk %0.3f ns", test_name,
             rx_fast, rx_slow, hclk_period);
    $display("[%s] data phases at most %0d hclk cycles with OKAY and %0d with ERROR, %0d more behind another access",
             test_name, okay_cycles, core_error_cycles, behind_cycles);

    case (test_name)
      "workload": run_workload();
      "deskew_sweep": run_deskew_sweep();
      "train_line": run_train_line();
      "profile_ops": run_profile_ops();
      "resets": run_resets();
      "host_errors": run_host_errors();
      "lane_faults": run_lane_faults();
      "host_loop": run_host_loop();
      default: fail("unknown test");
    endcase

    // Drain the drive checker
    // The checker judges each output JUDGE_DELAY cycles late.
    core_cycles(20 + JUDGE_DELAY);
    if (drive.compared == 0)
      fail("no drive output was compared");
    if (drive.latency < 0)
      fail("no pulse measured the drive latency");
    $display("[%s] drive latency %0d cycles on %0d measured pulses with %0d profiles", test_name, drive.latency,
             drive.pulses_measured, $countones(drive.profiles_measured));
    failures += drive.mismatches + drive.gap_errors + drive.latency_errors + host.protocol_errors;
    $display("[%s] longest data phases: %0d cycles with OKAY, %0d with ERROR", test_name, host.longest_okay,
             host.longest_error);
    $display("[%s] %0d drive words compared, %0d failures", test_name, drive.compared, failures);
    if (drive.first_error != "" && (first_failure == "" || drive.first_error_time < first_failure_time)) begin
      first_failure = drive.first_error;
      first_failure_time = drive.first_error_time;
    end
    if (failures > 0)
      $display("[%s] first failure at %0.3f ns: %s", test_name, first_failure_time, first_failure);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
