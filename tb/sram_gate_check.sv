// SRAM clock gate check
`timescale 1ns / 1ps

`ifndef GATE_CHECK_BENCH
`define GATE_CHECK_BENCH flycatcher_dpd_tb
`endif

// Bind to the SRAM models
// The check sits on the model's own pins, so it finds every SRAM on the core
// clock in the RTL and in a flat netlist alike, whatever the gate is called.
bind fakeram_256x64 clock_gate_check #(.PIN("clk")) gate_check (
  .clk       (`GATE_CHECK_BENCH.core_clk),
  .scan_en   (`GATE_CHECK_BENCH.scan_en),
  .gated_clk (clk),
  .enable    (ce_in)
);

bind fakeram7_64x256 clock_gate_check #(.PIN("clk")) gate_check (
  .clk       (`GATE_CHECK_BENCH.core_clk),
  .scan_en   (`GATE_CHECK_BENCH.scan_en),
  .gated_clk (clk),
  .enable    (ce_in)
);

// Check the read ports alone
// The write port stays on the lane clock without a gate.
bind fakeregfile_32x46 clock_gate_check #(.PIN("rclk")) gate_check (
  .clk       (`GATE_CHECK_BENCH.core_clk),
  .scan_en   (`GATE_CHECK_BENCH.scan_en),
  .gated_clk (rclk),
  .enable    (ren_in)
);
