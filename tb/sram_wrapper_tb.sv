// SRAM wrapper testbench
`timescale 1ns / 1ps

module sram_wrapper_tb;

  int failures = 0;

  // Take the core period of the speed grade
  function automatic realtime grade_period();
    real period = 0.888889;
    void'($value$plusargs("period_ns=%f", period));
    if (!(period > 0.0))
      $fatal(1, "sram_wrapper_tb: core period %f ns from +period_ns", period);
    return period;
  endfunction

  // Clocks
  // The lane clock writes the elastic buffer at twice the core period and
  // 200 ppm fast, and the core clock runs everything else.
  realtime core_period = grade_period();
  realtime lane_period = 2.0 * core_period / 1.0002;
  logic    clk = 1'b0;
  logic    lane_clk = 1'b0;
  always #(core_period / 2.0) clk = ~clk;
  always #(lane_period / 2.0) lane_clk = ~lane_clk;

  // Block RAM
  logic        block_ce = 1'b0;
  logic        block_we = 1'b0;
  logic [7:0]  block_addr = '0;
  logic [63:0] block_wdata = '0;
  logic [63:0] block_rdata;

  block_ram block (
    .clk   (clk),
    .ce    (block_ce),
    .we    (block_we),
    .addr  (block_addr),
    .wdata (block_wdata),
    .rdata (block_rdata)
  );

  // Profile RAM
  logic         profile_ce = 1'b0;
  logic         profile_we = 1'b0;
  logic [5:0]   profile_addr = '0;
  logic [255:0] profile_wdata = '0;
  logic [255:0] profile_rdata;

  profile_ram profile (
    .clk   (clk),
    .ce    (profile_ce),
    .we    (profile_we),
    .addr  (profile_addr),
    .wdata (profile_wdata),
    .rdata (profile_rdata)
  );

  // Elastic buffer
  logic        buffer_we = 1'b0;
  logic [4:0]  buffer_waddr = '0;
  logic [31:0] buffer_wdata = '0;
  logic        buffer_re = 1'b0;
  logic [4:0]  buffer_raddr = '0;
  logic [31:0] buffer_rdata;

  elastic_buffer buffer (
    .wclk  (lane_clk),
    .we    (buffer_we),
    .waddr (buffer_waddr),
    .wdata (buffer_wdata),
    .rclk  (clk),
    .re    (buffer_re),
    .raddr (buffer_raddr),
    .rdata (buffer_rdata)
  );

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    $error("sram_wrapper_tb: %s at %0.1f ns", message, $realtime);
  endfunction

  // Make a wide random word
  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Block RAM steps

  task automatic block_write(input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    block_ce = 1'b1;
    block_we = 1'b1;
    block_addr = address;
    block_wdata = data;
    @(negedge clk);
    block_ce = 1'b0;
    block_we = 1'b0;
    block_wdata = ~data;
  endtask

  task automatic block_read(input logic [7:0] address, output logic [63:0] data);
    @(negedge clk);
    block_ce = 1'b1;
    block_we = 1'b0;
    block_addr = address;
    @(negedge clk);
    block_ce = 1'b0;
    block_addr = ~address;
    data = block_rdata;
  endtask

  // Profile RAM steps

  task automatic profile_write(input logic [5:0] address, input logic [255:0] data);
    @(negedge clk);
    profile_ce = 1'b1;
    profile_we = 1'b1;
    profile_addr = address;
    profile_wdata = data;
    @(negedge clk);
    profile_ce = 1'b0;
    profile_we = 1'b0;
    profile_wdata = ~data;
  endtask

  task automatic profile_read(input logic [5:0] address, output logic [255:0] data);
    @(negedge clk);
    profile_ce = 1'b1;
    profile_we = 1'b0;
    profile_addr = address;
    @(negedge clk);
    profile_ce = 1'b0;
    profile_addr = ~address;
    data = profile_rdata;
  endtask

  // Elastic buffer steps

  task automatic buffer_write(input logic [4:0] address, input logic [31:0] data);
    @(negedge lane_clk);
    buffer_we = 1'b1;
    buffer_waddr = address;
    buffer_wdata = data;
    @(negedge lane_clk);
    buffer_we = 1'b0;
    buffer_wdata = ~data;
  endtask

  task automatic buffer_read(input logic [4:0] address, output logic [31:0] data);
    @(negedge clk);
    buffer_re = 1'b1;
    buffer_raddr = address;
    @(negedge clk);
    buffer_re = 1'b0;
    buffer_raddr = ~address;
    data = buffer_rdata;
  endtask

  // Check the block RAM
  task automatic check_block_ram();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] data;
    logic [63:0] held;
    logic [63:0] image[256];

    $display("sram_wrapper_tb: block_ram");

    // Write over a write
    first = random_word();
    second = ~first;
    block_write(8'h5a, first);
    block_write(8'h5a, second);
    block_read(8'h5a, data);
    if (data !== second)
      fail($sformatf("block_ram write over write reads %h, expected %h", data, second));

    // Read right after a write
    for (int index = 0; index < 256; index++) begin
      image[index] = random_word();
      block_write(index, image[index]);
    end
    for (int index = 0; index < 256; index++) begin
      block_read(index, data);
      if (data !== image[index])
        fail($sformatf("block_ram word %0d reads %h, expected %h", index, data, image[index]));
    end

    // Hold the read data
    block_read(8'h10, held);
    @(negedge clk);
    @(negedge clk);
    if (block_rdata !== held)
      fail("block_ram read data changed while idle");
    block_write(8'h11, random_word());
    if (block_rdata !== held)
      fail("block_ram read data changed during a write");

    // Write without enable
    @(negedge clk);
    block_we = 1'b1;
    block_addr = 8'h20;
    block_wdata = ~image[8'h20];
    @(negedge clk);
    block_we = 1'b0;
    block_read(8'h20, data);
    if (data !== image[8'h20])
      fail("block_ram wrote with chip enable low");

    // Check the read latency
    @(negedge clk);
    block_ce = 1'b1;
    block_addr = 8'h30;
    @(posedge clk);
    #0.1;
    block_ce = 1'b0;
    if (block_rdata !== image[8'h30])
      fail("block_ram read data not valid one edge after the read");
  endtask

  // Check the profile RAM
  task automatic check_profile_ram();
    logic [255:0] first;
    logic [255:0] data;
    logic [255:0] held;
    logic [255:0] image[64];

    $display("sram_wrapper_tb: profile_ram");

    // Write over a write
    first = random_word();
    profile_write(6'h15, first);
    profile_write(6'h15, ~first);
    profile_read(6'h15, data);
    if (data !== ~first)
      fail($sformatf("profile_ram write over write reads %h, expected %h", data, ~first));

    // Read right after a write
    for (int index = 0; index < 64; index++) begin
      image[index] = random_word();
      profile_write(index, image[index]);
    end
    for (int index = 63; index >= 0; index--) begin
      profile_read(index, data);
      if (data !== image[index])
        fail($sformatf("profile_ram word %0d reads %h, expected %h", index, data, image[index]));
    end

    // Hold the read data
    profile_read(6'h3, held);
    @(negedge clk);
    profile_write(6'h4, random_word());
    if (profile_rdata !== held)
      fail("profile_ram read data changed during a write");

    // Check the read latency
    @(negedge clk);
    profile_ce = 1'b1;
    profile_addr = 6'h3e;
    @(posedge clk);
    #0.1;
    profile_ce = 1'b0;
    if (profile_rdata !== image[6'h3e])
      fail("profile_ram read data not valid one edge after the read");
  endtask

  // Check the elastic buffer
  task automatic check_elastic_buffer();
    logic [31:0] first;
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] image[32];

    $display("sram_wrapper_tb: elastic_buffer");

    // Write over a write
    first = $urandom;
    buffer_write(5'h0b, first);
    buffer_write(5'h0b, ~first);
    buffer_read(5'h0b, data);
    if (data !== ~first)
      fail($sformatf("elastic_buffer write over write reads %h, expected %h", data, ~first));

    // Read after write
    for (int index = 0; index < 32; index++) begin
      image[index] = $urandom;
      buffer_write(index, image[index]);
    end
    for (int index = 0; index < 32; index++) begin
      buffer_read(index, data);
      if (data !== image[index])
        fail($sformatf("elastic_buffer entry %0d reads %h, expected %h", index, data, image[index]));
    end

    // Hold the read data
    buffer_read(5'h07, held);
    for (int index = 8; index < 12; index++)
      buffer_write(index, $urandom);
    if (buffer_rdata !== held)
      fail("elastic_buffer read data changed without a read");

    // Check the read latency
    @(negedge clk);
    buffer_re = 1'b1;
    buffer_raddr = 5'h1f;
    @(posedge clk);
    #0.1;
    buffer_re = 1'b0;
    if (buffer_rdata !== image[31])
      fail("elastic_buffer read data not valid one edge after the read");
  endtask

  initial begin
    $display("sram_wrapper_tb: core period %0.6f ns, lane period %0.6f ns", core_period, lane_period);
    #10.0;
    check_block_ram();
    check_profile_ram();
    check_elastic_buffer();
    $display("sram_wrapper_tb: %0d failures", failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #100_000.0;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
