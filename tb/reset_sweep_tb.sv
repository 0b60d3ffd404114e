// Host reset sweep testbench

`timescale 1ns/1ps

module reset_sweep_tb;

    localparam realtime HOST_PERIOD = 2.5;
    localparam realtime DRIVE_DELAY = 0.8;
    localparam realtime RESET_LENGTH = 40.0;
    localparam int RELEASE_CYCLES = 8;
    localparam int ACCESS_LIMIT = 40;
    localparam logic [31:0] FILL_WORD = 32'h4000_0000;
    localparam logic [15:0] STAGE_BASE = 16'h0040;
    localparam logic [15:0] STAGE_LAST = 16'h005C;
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    // Old, previous and new words
    // The new word differs from the previous one in every bit and sets all
    // bits but bit 0, so a payload bit that keeps the previous word or takes
    // the master's reset data shows in the register.
    localparam logic [31:0] PREVIOUS_WORD = 32'h0000_0001;
    localparam logic [31:0] NEW_WORD = 32'hFFFF_FFFE;
    localparam logic [31:0] OLD_WORD = 32'h3C3C_C3C3;

    logic        core_clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [3:0]  rx_rst_n = '0;
    logic        hresetn = 1'b0;

    logic [55:0] dac_data;
    logic        dac_valid;
    logic        hsel = 1'b0;
    logic [15:0] haddr = '0;
    logic [1:0]  htrans = IDLE;
    logic        hwrite = 1'b0;
    logic [31:0] hwdata = '0;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic [7:0]  scan_out;

    flycatcher_dpd dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .seq_valid   (1'b0),
        .seq_profile (6'd0),
        .seq_data    (48'd0),
        .dac_valid   (dac_valid),
        .dac_data    (dac_data),
        .rx_clk0     (rx_clk),
        .rx_clk1     (rx_clk),
        .rx_clk2     (rx_clk),
        .rx_clk3     (rx_clk),
        .rx_rst_n0   (rx_rst_n[0]),
        .rx_rst_n1   (rx_rst_n[1]),
        .rx_rst_n2   (rx_rst_n[2]),
        .rx_rst_n3   (rx_rst_n[3]),
        .rx_data0    (FILL_WORD),
        .rx_data1    (FILL_WORD),
        .rx_data2    (FILL_WORD),
        .rx_data3    (FILL_WORD),
        .hclk        (hclk),
        .hresetn     (hresetn),
        .hsel        (hsel),
        .haddr       (haddr),
        .htrans      (htrans),
        .hwrite      (hwrite),
        .hsize       (3'd2),
        .hwdata      (hwdata),
        .hready      (hreadyout),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .irq         (irq),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // Take the core period of the speed grade
    function automatic realtime grade_period();
        real period = 0.888889;
        void'($value$plusargs("period_ns=%f", period));
        if (!(period > 0.0)) begin
            $fatal(1, "sweep: core period %f ns from +period_ns", period);
        end
        return period;
    endfunction

    // Run every lane at twice the core period
    realtime core_period = grade_period();
    realtime lane_period = 2.0 * core_period;

    // Run the clocks
    // Edges are placed from an accumulated time, so the periods keep their
    // fraction of a picosecond.
    task automatic run_clock(ref logic clock, input realtime period, input realtime start);
        realtime edge_time;

        edge_time = start;
        forever begin
            edge_time += period / 2.0;
            #(edge_time - $realtime);
            clock = ~clock;
        end
    endtask

    initial run_clock(core_clk, core_period, 0.0);
    initial run_clock(rx_clk, lane_period, 0.05);
    initial run_clock(hclk, HOST_PERIOD, 0.37);

    // Watch the request into the core
    // SWEEP_REQUEST names the inverted output of the request flop in the
    // netlist under test, because the kit's scan flops have no other.
    wire     request = !(`SWEEP_REQUEST);
    int      request_rises = 0;
    realtime request_rose = 0.0;

    always @(posedge request) begin
        request_rises++;
        request_rose = $realtime;
    end

    // Check the two cycles of every ERROR
    // The check starts once the power-up reset has cleared the response.
    int  lone_errors = 0;
    bit  error_first = 1'b0;
    bit  watching = 1'b0;

    always @(posedge hclk) begin
        if (watching && hresp && hreadyout && !error_first) begin
            lone_errors++;
            $display("sweep: ERROR response without its first cycle at %0.3f ns", $realtime);
        end
        error_first = hresp && !hreadyout;
    end

    // Sweep settings
    int edge_first = 1;
    int edge_last = 2;
    int offset_first = -800;
    int offset_last = 300;
    int offset_step = 10;
    int data_hold = 0;

    // Results
    int failures = 0;
    int runs = 0;
    int raised_runs = 0;
    logic [31:0] expected[8];

    // Fail with a message
    task automatic fail(string message);
        failures++;
        $display("sweep: FAIL %s (at %0.3f ns)", message, $realtime);
    endtask

    // Present one transfer and wait for its response
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit error);
        int cycles;

        @(posedge hclk);
        #(DRIVE_DELAY);
        hsel = 1'b1;
        haddr = address;
        htrans = NONSEQ;
        hwrite = write;

        @(posedge hclk);
        if (!hreadyout) begin
            fail($sformatf("address phase of 0x%04h met hreadyout low", address));
        end
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = IDLE;
        hwdata = write ? data : 32'h0;

        cycles = 0;
        do begin
            @(posedge hclk);
            cycles++;
            if (cycles > ACCESS_LIMIT) begin
                $display("sweep: FAIL access to 0x%04h did not finish in %0d cycles", address, ACCESS_LIMIT);
                $fatal(1, "sweep: hung access");
            end
        end while (!hreadyout);
        rdata = hrdata;
        error = hresp;
    endtask

    // Write one register and expect OKAY
    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;

        access(1'b1, address, data, rdata, error);
        if (error) begin
            fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, address));
        end
    endtask

    // Read one register and expect OKAY with known bits
    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        bit error;

        access(1'b0, address, 32'h0, data, error);
        if (error) begin
            fail($sformatf("read of 0x%04h got ERROR", address));
        end
    endtask

    // Start the write under test and drop hresetn near one edge
    // The master clears its bus at the fall itself, as an asynchronous
    // master reset does. With +data_hold_ps the write data is cleared that
    // much later instead.
    task automatic cut_write(input int data_edge, input int offset, output realtime request_edge,
                             output realtime fall);
        realtime taken;

        @(posedge hclk);
        #(DRIVE_DELAY);
        hsel = 1'b1;
        haddr = STAGE_LAST;
        htrans = NONSEQ;
        hwrite = 1'b1;

        @(posedge hclk);
        taken = $realtime;
        request_edge = taken + data_edge * HOST_PERIOD;
        fall = request_edge + offset / 1000.0;
        if (fall < taken + DRIVE_DELAY + 0.1) begin
            $fatal(1, "sweep: fall at %0d ps from edge %0d comes before the write data", offset, data_edge);
        end
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = IDLE;
        hwdata = NEW_WORD;

        #(fall - $realtime);
        if (hreadyout) begin
            fail($sformatf("write was not waiting at the fall (edge %0d, %0d ps)", data_edge, offset));
        end
        hresetn = 1'b0;
        hsel = 1'b0;
        htrans = IDLE;
        if (data_hold > 0) begin
            #(data_hold / 1000.0);
        end
        hwdata = 32'h0;

        #(RESET_LENGTH - data_hold / 1000.0);
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (RELEASE_CYCLES) @(posedge hclk);
        while (!hreadyout) @(posedge hclk);
    endtask

    // Run one offset and judge the registers
    task automatic sweep_point(input int data_edge, input int offset);
        int rises_before;
        int lone_before;
        realtime request_edge;
        realtime fall;
        realtime raised_at;
        int raised_edge;
        bit raised;
        logic [31:0] seen[8];
        bit wrong;
        bit changed;
        string outcome;
        string details;

        // Set the old words, then the previous transfer
        for (int slot = 1; slot < 8; slot++) begin
            if (expected[slot] !== (slot == 7 ? OLD_WORD : 32'h1111_1111 * slot)) begin
                expected[slot] = slot == 7 ? OLD_WORD : 32'h1111_1111 * slot;
                write_register(STAGE_BASE + 16'(4 * slot), expected[slot]);
            end
        end
        write_register(STAGE_BASE, PREVIOUS_WORD);
        expected[0] = PREVIOUS_WORD;

        // Cut the write under test
        rises_before = request_rises;
        lone_before = lone_errors;
        cut_write(data_edge, offset, request_edge, fall);
        raised = request_rises != rises_before;
        raised_edge = data_edge + int'($floor((request_rose - request_edge) / HOST_PERIOD));
        raised_at = request_edge + (raised_edge - data_edge) * HOST_PERIOD;

        // Read every staging slot back
        for (int slot = 0; slot < 8; slot++) begin
            read_register(STAGE_BASE + 16'(4 * slot), seen[slot]);
        end

        // Judge the outcome
        wrong = 1'b0;
        changed = 1'b0;
        details = "";
        for (int slot = 0; slot < 7; slot++) begin
            if (seen[slot] !== expected[slot]) begin
                wrong = 1'b1;
                details = {details, $sformatf(" STAGE%0d=0x%08h", slot, seen[slot])};
            end
        end
        if (seen[7] === NEW_WORD) begin
            changed = 1'b1;
        end else if (seen[7] !== OLD_WORD) begin
            wrong = 1'b1;
            details = {details, $sformatf(" STAGE7=0x%08h", seen[7])};
        end
        if (raised && !changed && !wrong) begin
            wrong = 1'b1;
            details = " request raised but no register changed";
        end
        if (changed && !raised) begin
            wrong = 1'b1;
            details = " written without a request seen";
        end
        if (raised && raised_at >= fall + 0.7) begin
            wrong = 1'b1;
            details = {details, $sformatf(" request raised %0d ps after the fall", longint'((raised_at - fall) * 1000.0))};
        end
        if (lone_errors != lone_before) begin
            wrong = 1'b1;
            details = {details, " ERROR without its first cycle"};
        end

        if (wrong) begin
            outcome = "WRONG";
        end else if (changed) begin
            outcome = "new";
        end else begin
            outcome = "old";
        end
        $display("sweep: edge %0d offset %0d ps at %0d ps request %s outcome %s%s", data_edge, offset,
                 longint'(request_edge * 1000.0), raised ? $sformatf("edge%0d", raised_edge) : "none",
                 outcome, details);
        runs++;
        if (raised) begin
            raised_runs++;
        end
        if (wrong) begin
            fail($sformatf("edge %0d offset %0d ps:%s", data_edge, offset, details));
        end

        // Keep what the slots now hold for the next point
        for (int slot = 0; slot < 8; slot++) begin
            expected[slot] = seen[slot];
        end
    endtask

    initial begin
        void'($value$plusargs("edge_first=%d", edge_first));
        void'($value$plusargs("edge_last=%d", edge_last));
        void'($value$plusargs("offset_first_ps=%d", offset_first));
        void'($value$plusargs("offset_last_ps=%d", offset_last));
        void'($value$plusargs("offset_step_ps=%d", offset_step));
        void'($value$plusargs("data_hold_ps=%d", data_hold));
        $display("sweep: edges %0d to %0d, offsets %0d to %0d ps in steps of %0d ps, write data held %0d ps",
                 edge_first, edge_last, offset_first, offset_last, offset_step, data_hold);
        $display("sweep: core period %0.6f ns, lane period %0.6f ns", core_period, lane_period);

        // Reset every domain from power-up
        #(RESET_LENGTH);
        rx_rst_n = 4'hF;
        hresetn = 1'b1;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        repeat (4 * RELEASE_CYCLES) @(posedge hclk);
        $display("sweep: out of reset at %0.3f ns", $realtime);
        watching = 1'b1;

        // Sweep each edge
        for (int data_edge = edge_first; data_edge <= edge_last; data_edge++) begin
            for (int offset = offset_first; offset <= offset_last; offset += offset_step) begin
                sweep_point(data_edge, offset);
            end
        end

        $display("sweep: %0d points, %0d with a request raised, %0d failures", runs, raised_runs, failures);
        if (failures == 0) begin
            $display("SWEEP PASS");
        end else begin
            $display("SWEEP FAIL");
            $error("sweep: %0d failures", failures);
        end
        $finish;
    end

endmodule
