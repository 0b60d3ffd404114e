// Host slave enable check
`timescale 1ns / 1ps

// Probe names in the slave
// A slave with other names, such as release 1.1's, whose payload enable is
// raise, is checked by defining these on the command line.
`ifndef ENABLE_CHECK_BENCH
`define ENABLE_CHECK_BENCH flycatcher_dpd_tb
`endif
`ifndef ENABLE_CHECK_SLAVE
`define ENABLE_CHECK_SLAVE flycatcher_dpd_tb.dut.u_ahb_slave
`endif
`ifndef ENABLE_CHECK_LOAD
`define ENABLE_CHECK_LOAD load
`endif
`ifndef ENABLE_CHECK_REQUEST
`define ENABLE_CHECK_REQUEST request
`endif
`ifndef ENABLE_CHECK_EARLY
`define ENABLE_CHECK_EARLY rst_early
`endif
`ifndef ENABLE_CHECK_TAKE
`define ENABLE_CHECK_TAKE take
`endif
`ifndef ENABLE_CHECK_ACKNOWLEDGE
`define ENABLE_CHECK_ACKNOWLEDGE acknowledge_seen
`endif
`ifndef ENABLE_CHECK_ADDRESS
`define ENABLE_CHECK_ADDRESS request_address
`endif
`ifndef ENABLE_CHECK_WRITE
`define ENABLE_CHECK_WRITE request_write
`endif
`ifndef ENABLE_CHECK_WDATA
`define ENABLE_CHECK_WDATA request_wdata
`endif

module ahb_enable_check;

  // Edge and data phase counts
  longint      edge_index = 0;
  longint      phase = 0;
  longint      phase_start = -1;
  longint      acknowledge_low = -1;
  int          epoch = 0;

  // Transfer of the data phase and last load
  logic [14:0] transfer = '0;
  longint      load_edge = -10;
  longint      load_phase = -1;
  int          load_epoch = -1;
  int          loads_in_phase = 0;
  logic [46:0] load_payload = '0;

  // State at the previous edge
  bit          early_before = 1;
  bit          load_before = 0;
  logic        request_before = 1'b0;
  bit          request_known = 0;
  logic [46:0] payload_before = '0;
  longint      phase_before = -1;
  int          epoch_before = -1;

  int          requests_checked = 0;

  // Report one broken rule
  function automatic void broken(string rule);
    `ENABLE_CHECK_BENCH.fail($sformatf("enable check: %s (edge %0d, data phase %0d, reset epoch %0d)", rule,
                                       edge_index, phase, epoch));
  endfunction

  // Count a rise of the early reset view between edges
  always @(posedge `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_EARLY)
    epoch++;

  always @(posedge `ENABLE_CHECK_SLAVE.hclk) begin
    bit load_now;
    bit early_now;
    bit take_now;
    bit acknowledge_now;
    logic request_now;
    logic [46:0] payload_now;

    // Sample the nets as the edge finds them
    load_now = `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_LOAD === 1'b1;
    early_now = `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_EARLY !== 1'b0;
    take_now = `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_TAKE === 1'b1;
    acknowledge_now = `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_ACKNOWLEDGE !== 1'b0;
    request_now = `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_REQUEST;
    payload_now = {`ENABLE_CHECK_SLAVE.`ENABLE_CHECK_ADDRESS, `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_WRITE,
                   `ENABLE_CHECK_SLAVE.`ENABLE_CHECK_WDATA};
    if (early_now)
      epoch++;

    // Judge a request that rose at the previous edge
    // The request flop shows its new value only at the next edge, so the
    // rise is judged against the state kept from the edge before.
    if (request_known && request_before === 1'b0 && request_now === 1'b1) begin
      requests_checked++;
      if (requests_checked == 1)
        $display("enable check: first request at %0.3f ns", $realtime);
      if (load_edge != edge_index - 2)
        broken($sformatf("request rose %0d edges after the last payload load, not at the edge after it",
                         edge_index - 1 - load_edge));
      else if (load_phase != phase_before)
        broken("request rose with a payload loaded in an earlier data phase");
      else if (load_epoch != epoch_before)
        broken("request rose with a payload loaded before a reset");
      if (load_before)
        broken("payload enabled at the request edge");
      if (payload_before !== load_payload)
        broken($sformatf("request rose with payload %h, not the %h of its load edge", payload_before, load_payload));
      if (payload_now !== payload_before)
        broken($sformatf("payload changed from %h to %h at the request edge", payload_before, payload_now));
      if (early_before)
        broken("request rose at an edge with the early reset view high");
    end

    // Note the first edge of the data phase with the acknowledge low
    if (phase_start >= 0 && acknowledge_low < 0 && !acknowledge_now)
      acknowledge_low = edge_index;

    // Judge a load
    // The payload is loaded at the first edge of the data phase, or at the
    // first one after the previous access's acknowledge has fallen.
    if (load_now) begin
      loads_in_phase++;
      if (early_now)
        broken("payload enabled with the early reset view high");
      if (phase_start < 0)
        broken("payload enabled before any transfer was taken");
      else if (loads_in_phase > 1)
        broken("payload enabled twice in one data phase");
      else if (edge_index != acknowledge_low)
        broken($sformatf("payload enabled at edge %0d of the data phase, expected edge %0d",
                         edge_index - phase_start, acknowledge_low - phase_start));
      load_edge = edge_index;
      load_phase = phase;
      load_epoch = epoch;
      load_payload = {transfer, `ENABLE_CHECK_SLAVE.hwdata};
    end
    early_before = early_now;
    load_before = load_now;
    request_before = request_now;
    request_known = 1;
    payload_before = payload_now;
    phase_before = phase;
    epoch_before = epoch;

    // Start a data phase
    if (take_now) begin
      transfer = {`ENABLE_CHECK_SLAVE.haddr[15:2], `ENABLE_CHECK_SLAVE.hwrite};
      phase++;
      phase_start = edge_index;
      acknowledge_low = -1;
      loads_in_phase = 0;
    end
    edge_index++;
  end

endmodule

bind `ENABLE_CHECK_BENCH ahb_enable_check enable_check ();
