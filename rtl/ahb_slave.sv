// AHB-Lite register slave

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
    logic        settled;
    logic        pending;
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
    // A transfer whose request was raised before a slave reset is completed
    // by the core exactly once, but its answer is lost, so it ends in ERROR.
    assign waiting = data_phase && !hreadyout && !hresp && !request;
    assign refuse  = waiting && (issued || !phase_word || core_reset_seen);
    assign raise   = !rst && !rst_early && waiting && !refuse && !acknowledge_seen;
    assign finish  = !rst && request && acknowledge_seen;

    // Mark a request raised for this transfer
    always_ff @(posedge hclk) begin
        if (take) begin
            issued <= 1'b0;
        end else if (raise) begin
            issued <= 1'b1;
        end
    end

    // Hold the request payload
    always_ff @(posedge hclk) begin
        if (raise) begin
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
    // After three edges of rst_early no data phase can still be waiting,
    // because the first two edges end it with ERROR. The response is then
    // forced idle, which also clears an unknown power-up state.
    assign settled     = rst_early && rst_middle && rst;
    assign pending     = data_phase && !hreadyout && !hresp;
    assign error_first = data_phase && !hreadyout && hresp;

    // Drive the bus response
    // Under rst_early a transfer gets ERROR at once and a waiting data phase
    // ends with ERROR, so hreadyout returns to 1 whatever the power-up state.
    // An ERROR response that has begun takes its second cycle even in reset,
    // because the master may already have dropped its next transfer.
    always_ff @(posedge hclk) begin
        if (rst_early && take) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
        end else if (rst_early) begin
            hreadyout <= settled || !pending;
            hresp     <= (pending && !settled) || error_first;
        end else if (rst && data_phase && !hreadyout && hresp) begin
            hreadyout <= 1'b1;
        end else if (rst) begin
            hreadyout <= !data_phase_next;
            hresp     <= 1'b0;
        end else if (take) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
        end else if (!data_phase || hreadyout) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else if (hresp) begin
            hreadyout <= 1'b1;
        end else if (finish) begin
            hreadyout <= !response_error;
            hresp     <= response_error;
        end else if (refuse) begin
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
