// Host slave that enables the payload again at the request edge

module ahb_slave (
    input  logic        hclk,
    input  logic        rst,
    input  logic        rst_early,
    input  logic        rst_middle,

    input  logic        hsel,
    // Address bits 1:0 and htrans[0] go unused, because every transfer is
    // served alone as one word.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    output logic        request,
    output logic [15:2] request_address,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        acknowledge,
    input  logic [31:0] response_data,
    input  logic        response_error,
    input  logic        core_in_reset,
    input  logic        irq_level
);

    logic        take;
    logic        data_phase;
    logic        data_phase_next;
    logic [15:2] phase_address;
    logic        phase_write;
    logic        phase_word;
    logic        issued;
    logic        waiting;
    logic        refuse;
    logic        raise;
    logic        finish;
    logic        acknowledge_seen;
    logic        core_reset_seen;
    logic        irq_seen;
    logic        load;
    logic        loaded;
    logic        settled;
    logic        error_first;

    // Synchronize core signals
    sync_2ff u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    sync_2ff u_core_reset_sync (
        .clk (hclk),
        .d   (core_in_reset),
        .q   (core_reset_seen)
    );

    sync_2ff u_irq_sync (
        .clk (hclk),
        .d   (irq_level),
        .q   (irq_seen)
    );

    // Capture the address phase
    // These registers have no reset, so a transfer taken after rst_early has
    // released, while rst is still asserted, is kept and served once rst
    // ends.
    assign take = hsel && htrans[1] && hready;
    assign data_phase_next = hready ? (hsel && htrans[1]) : data_phase;

    always_ff @(posedge hclk) begin
        data_phase <= data_phase_next;
    end

    always_ff @(posedge hclk) begin
        if (take) begin
            phase_address <= haddr[15:2];
            phase_write   <= hwrite;
            phase_word    <= (hsize == 3'b010);
        end
    end

    // Decide the next step of the data phase
    // The payload is loaded at one edge and the request raised at the next,
    // so a fall of hresetn close to an edge can cut either step but never
    // send a payload that is partly loaded. rst_early reaches both enables
    // without a clock, and the load also waits for rst_middle, so that rst
    // is low at the request edge.
    assign waiting = data_phase && !hreadyout && !hresp && !request;
    assign refuse  = waiting && (issued || !phase_word || core_reset_seen);
    assign load    = !rst_early && !rst_middle && waiting && !refuse && !acknowledge_seen;
    assign raise   = !rst && !rst_early && waiting && !refuse && loaded && !acknowledge_seen;
    assign finish  = !rst && request && acknowledge_seen;

    // Mark a payload loaded at the last edge
    always_ff @(posedge hclk) begin
        if (take || rst_early) begin
            loaded <= 1'b0;
        end else begin
            loaded <= load;
        end
    end

    // Mark a request raised for this transfer
    always_ff @(posedge hclk) begin
        if (take || rst_early) begin
            issued <= 1'b0;
        end else if (raise) begin
            issued <= 1'b1;
        end
    end

    // Hold the request payload
    always_ff @(posedge hclk) begin
        if (load) begin
            request_address <= phase_address;
            request_write   <= phase_write;
            request_wdata   <= hwdata;
        end
    end

    // Run the request handshake
    always_ff @(posedge hclk) begin
        if (rst) begin
            request <= 1'b0;
        end else if (raise) begin
            request <= 1'b1;
        end else if (finish) begin
            request <= 1'b0;
        end
    end

    // Classify the data phase under the early reset
    // Three edges into a reset no data phase can still be waiting, because
    // the first two end it with ERROR, so the response is forced idle. This
    // also clears an unknown power-up state.
    assign settled     = rst_early && rst_middle && rst;
    assign error_first = data_phase && !hreadyout && hresp;

    // Drive the bus response
    // rst_early changes only hresp, and only where hreadyout is 0 either way,
    // so a fall close to an edge gives a wait state or the first ERROR cycle,
    // never a lone second cycle. A data phase that finishes at that edge
    // completes with its own response. An ERROR that has begun takes its
    // second cycle even in reset, because the master may already have
    // dropped its next transfer.
    always_ff @(posedge hclk) begin
        if (take) begin
            hreadyout <= 1'b0;
            hresp     <= rst_early;
        end else if (settled) begin
            hreadyout <= 1'b1;
            hresp     <= error_first;
        end else if (!data_phase || hreadyout) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else if (hresp) begin
            hreadyout <= 1'b1;
        end else if (finish) begin
            hreadyout <= !response_error;
            hresp     <= response_error;
        end else if (refuse || rst_early) begin
            hresp     <= 1'b1;
        end
    end

    // Register the read data
    always_ff @(posedge hclk) begin
        if (rst) begin
            hrdata <= 32'd0;
        end else if (finish) begin
            hrdata <= response_data;
        end
    end

    // Register the interrupt
    always_ff @(posedge hclk) begin
        if (rst) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_seen;
        end
    end

endmodule
