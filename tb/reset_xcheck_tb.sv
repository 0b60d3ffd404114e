// Reset unknown-value testbench

`timescale 1ns/1ps

`ifndef XCHECK_TOP
`define XCHECK_TOP flycatcher_dpd
`endif

module reset_xcheck_tb;

    localparam realtime HOST_PERIOD = 2.5;
    localparam realtime RESET_LENGTH = 40.0;
    localparam int SETTLE_CYCLES = 8;
    localparam int IDLE_CORE_CYCLES = 600;
    localparam int IDLE_HOST_CYCLES = 100;
    localparam int ACCESS_LIMIT = 50;
    localparam int REPORTED = 10;
    localparam logic [31:0] FILL_WORD = 32'h4000_0000;
    localparam logic [31:0] BLOCK_ID = 32'h4644_5044;

    logic        core_clk = 1'b0;
    logic        rx_clk0 = 1'b0;
    logic        rx_clk1 = 1'b0;
    logic        rx_clk2 = 1'b0;
    logic        rx_clk3 = 1'b0;
    logic        hclk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [3:0]  rx_rst_n = '0;
    logic        hresetn = 1'b0;

    logic        seq_valid = 1'b0;
    logic [5:0]  seq_profile = '0;
    logic [47:0] seq_data = '0;
    logic        dac_valid;
    logic [55:0] dac_data;

    logic        hsel = 1'b0;
    logic [15:0] haddr = '0;
    logic [1:0]  htrans = '0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
    logic [7:0]  scan_out;

    logic        slave_data_phase;
    bit          ready_loop;

    bit core_checking = 1'b0;
    bit host_checking = 1'b0;
    int core_samples = 0;
    int host_samples = 0;
    int unknowns = 0;
    int errors = 0;

    // Take the core period of the speed grade
    function automatic realtime grade_period();
        real period = 0.888889;
        void'($value$plusargs("period_ns=%f", period));
        if (!(period > 0.0)) begin
            $fatal(1, "xcheck: core period %f ns from +period_ns", period);
        end
        return period;
    endfunction

    // Derive the lane period
    // Every lane runs at twice the core period and 200 ppm fast, the fastest
    // lane clock of the grade.
    realtime core_period = grade_period();
    realtime lane_period = 2.0 * core_period / 1.0002;

    // Run each clock on its own period
    // Edges are placed at absolute times, so rounding to the time precision
    // never drifts the period.
    task automatic run_clock(ref logic clock, input realtime period, input realtime start);
        realtime next_edge = start;
        forever begin
            #(next_edge - $realtime);
            clock = ~clock;
            next_edge += period / 2.0;
        end
    endtask

    initial run_clock(core_clk, core_period, 0.2);
    initial run_clock(rx_clk0, lane_period, 0.31);
    initial run_clock(rx_clk1, lane_period, 0.57);
    initial run_clock(rx_clk2, lane_period, 0.83);
    initial run_clock(rx_clk3, lane_period, 1.09);
    initial run_clock(hclk, HOST_PERIOD, 0.7);

`ifdef XCHECK_TAPS
    `XCHECK_TOP #(.TAPS(`XCHECK_TAPS)) dut (
`else
    `XCHECK_TOP dut (
`endif
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .seq_valid   (seq_valid),
        .seq_profile (seq_profile),
        .seq_data    (seq_data),
        .dac_valid   (dac_valid),
        .dac_data    (dac_data),
        .rx_clk0     (rx_clk0),
        .rx_clk1     (rx_clk1),
        .rx_clk2     (rx_clk2),
        .rx_clk3     (rx_clk3),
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
        .hsize       (hsize),
        .hwdata      (hwdata),
        .hready      (hready),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .irq         (irq),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    // Model the bus ready of the interconnect
    // The slave's own ready drives the bus only in its data phases, and the
    // default slave holds the bus ready at 1 otherwise. With +ready_loop the
    // slave's ready drives the bus at all times, as on a bus without a
    // default slave.
    initial ready_loop = $test$plusargs("ready_loop");

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            slave_data_phase <= 1'b0;
        end else if (hready) begin
            slave_data_phase <= hsel && htrans[1];
        end
    end

    assign hready = (slave_data_phase || ready_loop) ? hreadyout : 1'b1;

    function automatic void report_unknown(string name, string value);
        unknowns++;
        if (unknowns <= REPORTED) begin
            $display("xcheck: %s is %s at %0.3f ns", name, value, $realtime);
        end
    endfunction

    // Check the core outputs
    always @(negedge core_clk) begin
        if (core_checking) begin
            core_samples++;
            if ($isunknown(dac_valid)) begin
                report_unknown("dac_valid", $sformatf("%b", dac_valid));
            end
            if ($isunknown(dac_data)) begin
                report_unknown("dac_data", $sformatf("%h", dac_data));
            end
        end
    end

    // Check the host outputs
    always @(negedge hclk) begin
        if (host_checking) begin
            host_samples++;
            if ($isunknown(hreadyout)) begin
                report_unknown("hreadyout", $sformatf("%b", hreadyout));
            end
            if ($isunknown(hresp)) begin
                report_unknown("hresp", $sformatf("%b", hresp));
            end
            if ($isunknown(irq)) begin
                report_unknown("irq", $sformatf("%b", irq));
            end
            if ($isunknown(scan_out)) begin
                report_unknown("scan_out", $sformatf("%b", scan_out));
            end
        end
    end

    // Make one host access
    // Inputs change and outputs are read at the falling edge, half a cycle
    // away from the edge that samples them.
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, input bit expect_error, output logic [31:0] read_data);
        int cycles = 0;

        @(negedge hclk);
        while (hreadyout !== 1'b1 && cycles < ACCESS_LIMIT) begin
            @(negedge hclk);
            cycles++;
        end
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        hsize = size;

        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : '0;
        cycles = 0;
        while (hreadyout !== 1'b1 && cycles < ACCESS_LIMIT) begin
            @(negedge hclk);
            cycles++;
        end
        read_data = hrdata;

        if (cycles >= ACCESS_LIMIT) begin
            $display("xcheck: %s of 0x%h got no response in %0d cycles", write ? "write" : "read", address, ACCESS_LIMIT);
            errors++;
        end else if (hresp !== expect_error) begin
            $display("xcheck: %s of 0x%h answered %s, expected %s", write ? "write" : "read", address,
                     hresp === 1'b1 ? "ERROR" : hresp === 1'b0 ? "OKAY" : "unknown", expect_error ? "ERROR" : "OKAY");
            errors++;
        end else if (!write && !expect_error && $isunknown(read_data)) begin
            report_unknown($sformatf("hrdata of 0x%h", address), $sformatf("%h", read_data));
        end else begin
            $display("xcheck: %s of 0x%h, %s%s", write ? "write" : "read", address, expect_error ? "ERROR" : "OKAY",
                     write || expect_error ? "" : $sformatf(", 0x%h", read_data));
        end
    endtask

    initial begin
        logic [31:0] read_data;

        $display("xcheck: core period %0.6f ns, lane period %0.6f ns", core_period, lane_period);

        // Hold every reset for its minimum length
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        rx_rst_n = '1;
        hresetn = 1'b1;
        $display("xcheck: resets released at %0.3f ns", $realtime);

        fork
            begin
                repeat (SETTLE_CYCLES) @(negedge core_clk);
                core_checking = 1'b1;
            end
            begin
                repeat (SETTLE_CYCLES) @(negedge hclk);
                host_checking = 1'b1;
            end
        join
        $display("xcheck: checking outputs from %0.3f ns", $realtime);

        // Idle on every port
        repeat (IDLE_CORE_CYCLES) @(negedge core_clk);
        $display("xcheck: %0d idle core cycles, %0d unknown samples", IDLE_CORE_CYCLES, unknowns);

        // Make a few host accesses
        access(1'b0, 16'h0000, '0, 3'd2, 1'b0, read_data);
        if (read_data !== BLOCK_ID) begin
            $display("xcheck: ID reads 0x%h, expected 0x%h", read_data, BLOCK_ID);
            errors++;
        end
        access(1'b0, 16'h0004, '0, 3'd2, 1'b0, read_data);
        access(1'b1, 16'h000C, 32'h0000_001F, 3'd2, 1'b0, read_data);
        access(1'b0, 16'h000C, '0, 3'd2, 1'b0, read_data);
        if (read_data !== 32'h0000_001F) begin
            $display("xcheck: IRQ_ENABLE reads 0x%h, expected 0x0000001f", read_data);
            errors++;
        end
        access(1'b0, 16'h0008, '0, 3'd2, 1'b0, read_data);
        access(1'b0, 16'h0010, '0, 3'd2, 1'b0, read_data);
        access(1'b0, 16'h0014, '0, 3'd2, 1'b0, read_data);
        access(1'b0, 16'h1000, '0, 3'd2, 1'b1, read_data);
        access(1'b1, 16'h0000, 32'h1234_5678, 3'd2, 1'b1, read_data);
        access(1'b0, 16'h0000, '0, 3'd0, 1'b1, read_data);
        access(1'b1, 16'h000C, 32'h0000_0000, 3'd2, 1'b0, read_data);

        // Idle after the accesses
        repeat (IDLE_HOST_CYCLES) @(negedge hclk);

        $display("xcheck: %0d core and %0d host samples, %0d unknown, %0d access faults",
                 core_samples, host_samples, unknowns, errors);
        if (unknowns == 0 && errors == 0 && core_samples > 0 && host_samples > 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
            $error("xcheck: %0d unknown samples, %0d access faults", unknowns, errors);
        end
        $finish;
    end

endmodule
