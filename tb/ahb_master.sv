// AHB-Lite master
`timescale 1ns / 1ps
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output wire         hsel,
  output logic [15:0] haddr,
  output wire  [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int DATA_PHASE_BOUND = 16;

  typedef struct {
    bit          ours;
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          foreign_wait;
    int          tag;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          dropped;
    int          cycles;
    realtime     sampled;
  } result_t;

  request_t    requests[$];
  result_t     results[int];
  int          next_tag = 0;
  int          cycle = 0;

  // Bus options
  bit          present_in_reset = 0;
  bit          hold_requests = 0;
  bit          loop_ready = 0;
  int          protocol_errors = 0;
  int          longest_okay = 0;
  int          longest_error = 0;

  // Address phase
  request_t    address_phase;
  bit          address_valid = 0;

  // Data phase
  request_t    data_phase;
  bit          data_valid = 0;
  int          data_start = 0;
  realtime     data_sampled = 0.0;
  int          foreign_count = 0;
  bit          error_first_seen = 0;

  // Address phase registers
  logic        hsel_q;
  logic [1:0]  htrans_q;
  logic [31:0] hwdata_q;

  // Clear the bus as soon as hresetn falls
  // A master with an asynchronous reset drives IDLE and zero write data from
  // the fall itself, so a slave edge just after it sees no old write data.
  assign hsel = (!hresetn && !present_in_reset) ? 1'b0 : hsel_q;
  assign htrans = (!hresetn && !present_in_reset) ? IDLE : htrans_q;
  assign hwdata = (!hresetn && !present_in_reset) ? '0 : hwdata_q;

  // Form the bus ready
  // With loop_ready the slave's hreadyout is the bus hready, as for a lone slave.
  always_comb begin
    if (loop_ready)
      hready = hreadyout;
    else if (data_valid && data_phase.ours)
      hready = hreadyout;
    else if (data_valid)
      hready = (foreign_count == 0);
    else
      hready = 1'b1;
  end

  initial begin
    hsel_q = 1'b0;
    haddr = '0;
    htrans_q = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata_q = '0;
  end

  always @(posedge hclk) begin
    cycle <= cycle + 1;

    // Abandon the bus in reset
    if (!hresetn && !present_in_reset) begin
      if (data_valid && data_phase.ours)
        results[data_phase.tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: cycle - data_start,
                                    sampled: data_sampled};
      if (address_valid && address_phase.ours)
        results[address_phase.tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: 0, sampled: 0.0};
      foreach (requests[index])
        if (requests[index].ours)
          results[requests[index].tag] = '{rdata: '0, error: 1'b0, dropped: 1'b1, cycles: 0, sampled: 0.0};
      requests.delete();
      data_valid <= 1'b0;
      address_valid <= 1'b0;
      error_first_seen <= 1'b0;
      hsel_q <= 1'b0;
      htrans_q <= IDLE;
      hwdata_q <= '0;
    end else if (hready) begin

      // Check the two-cycle error response
      if (data_valid && data_phase.ours && hresp && !error_first_seen) begin
        $error("ahb: ERROR response without its first cycle at %0t", $realtime);
        protocol_errors <= protocol_errors + 1;
      end

      // Complete the data phase
      if (data_valid && data_phase.ours) begin
        results[data_phase.tag] = '{rdata: hrdata, error: hresp, dropped: 1'b0, cycles: cycle - data_start,
                                    sampled: data_sampled};
        if (cycle - data_start > DATA_PHASE_BOUND) begin
          $error("ahb: data phase of %0d cycles at %0t, over the bound of %0d", cycle - data_start, $realtime,
                 DATA_PHASE_BOUND);
          protocol_errors <= protocol_errors + 1;
        end
        if (hresp)
          longest_error = cycle - data_start > longest_error ? cycle - data_start : longest_error;
        else
          longest_okay = cycle - data_start > longest_okay ? cycle - data_start : longest_okay;
      end

      // Move the address phase on
      data_valid <= address_valid;
      data_phase <= address_phase;
      data_start <= cycle;
      data_sampled <= $realtime;
      foreign_count <= address_phase.foreign_wait;
      error_first_seen <= 1'b0;
      hwdata_q <= address_valid && address_phase.write ? address_phase.wdata : 32'hdead_beef;

      // Present the next request
      if (requests.size() > 0 && !hold_requests) begin
        address_phase <= requests[0];
        address_valid <= 1'b1;
        hsel_q <= requests[0].ours;
        haddr <= requests[0].address;
        htrans_q <= NONSEQ;
        hwrite <= requests[0].write;
        hsize <= requests[0].size;
        void'(requests.pop_front());
      end else begin
        address_valid <= 1'b0;
        hsel_q <= 1'b0;
        htrans_q <= IDLE;
      end
    end else begin

      // Count wait states
      if (data_valid && !data_phase.ours && foreign_count > 0)
        foreign_count <= foreign_count - 1;
      if (data_valid && data_phase.ours && hresp)
        error_first_seen <= 1'b1;
      if (data_valid && data_phase.ours && !hresp && error_first_seen) begin
        $error("ahb: ERROR response dropped after its first cycle at %0t", $realtime);
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  // Check the idle response
  always @(posedge hclk) begin
    if (hresetn && !(data_valid && data_phase.ours) && hresp) begin
      $error("ahb: hresp high without a transfer at %0t", $realtime);
      protocol_errors <= protocol_errors + 1;
    end
  end

  // Queue one transfer
  function automatic int post(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] size);
    request_t request;
    request.ours = 1'b1;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.foreign_wait = 0;
    request.tag = next_tag;
    next_tag++;
    requests.push_back(request);
    return request.tag;
  endfunction

  // Queue a foreign transfer
  function automatic void post_foreign(int wait_states);
    request_t request;
    request.ours = 1'b0;
    request.write = 1'b1;
    request.address = 16'h0004;
    request.wdata = 32'hffff_ffff;
    request.size = 3'd2;
    request.foreign_wait = wait_states;
    request.tag = -1;
    requests.push_back(request);
  endfunction

  // Wait for a queued transfer
  task automatic collect(input int tag, output logic [31:0] rdata, output bit error, output bit dropped,
                         output int cycles, output realtime sampled);
    while (!results.exists(tag))
      @(posedge hclk);
    rdata = results[tag].rdata;
    error = results[tag].error;
    dropped = results[tag].dropped;
    cycles = results[tag].cycles;
    sampled = results[tag].sampled;
    results.delete(tag);
  endtask

  // Wait for a quiet bus
  task automatic drain();
    while (requests.size() > 0 || address_valid || data_valid)
      @(posedge hclk);
  endtask

endmodule
