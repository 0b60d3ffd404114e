// Host read reset sweep testbench

`timescale 1ns/1ps

module reset_sweep_read_tb;

    // Clocks
    localparam realtime HOST_PERIOD = 2.5;
    localparam realtime HOST_START = 0.37;
    localparam int PHASE_SEARCH = 64;

    // Bus timing and limits
    localparam realtime DRIVE_DELAY = 0.8;
    localparam realtime RESET_LENGTH = 40.0;
    localparam int HOST_PERIOD_PS = 2500;
    localparam int RESET_BOUND_PS = 700;
    localparam int RELEASE_CYCLES = 8;
    localparam int OKAY_LIMIT = 10;
    localparam int PHASE_LIMIT = 16;
    localparam int HANG_LIMIT = 40;
    localparam logic [31:0] FILL_WORD = 32'h4000_0000;
    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;

    // Register map
    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] CONFIG = 16'h0004;
    localparam logic [15:0] IRQ_STATUS = 16'h0008;
    localparam logic [15:0] IRQ_ENABLE = 16'h000C;
    localparam logic [15:0] STAGE_BASE = 16'h0040;
    localparam logic [15:0] PROFILE_CMD = 16'h0060;
    localparam logic [15:0] REC_STATUS = 16'h0084;
    localparam logic [15:0] TRAIN_DELAY = 16'h00C0;
    localparam logic [15:0] TRAIN_RANGE = 16'h00C4;
    localparam logic [15:0] TRAIN_STEP = 16'h00C8;
    localparam logic [15:0] TRAIN_EPS = 16'h00CC;
    localparam logic [15:0] TRAIN_STATUS = 16'h00D4;
    localparam logic [15:0] REF_BLOCK = 16'h2000;
    localparam logic [31:0] IDENTITY = 32'h4644_5044;

    // Read targets
    // The read under test and the read that times it return complementary
    // words, so hrdata left over from the timing read or cleared by the
    // reset shows in every bit. Both halves of the pattern are sign-extended
    // from 14 bits, as a reference sample is.
    localparam logic [31:0] PATTERN = 32'hE5A3_1A5C;
    localparam int TARGET_SLOT = 5;
    localparam int TIMING_SLOT = 2;
    localparam int NEXT_SLOT = 7;
    localparam int TARGET_SAMPLE = 301;
    localparam int TIMING_SAMPLE = 302;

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
    function automatic real grade_period();
        real period = 0.888889;
        void'($value$plusargs("period_ns=%f", period));
        if (!(period > 0.0)) begin
            $fatal(1, "sweep: core period %f ns from +period_ns", period);
        end
        return period;
    endfunction

    // Find the fewest hclk cycles that hold a whole number of core cycles
    function automatic int phase_cycles_of(real period);
        for (int cycles = 1; cycles <= PHASE_SEARCH; cycles++) begin
            real core_cycles = cycles * HOST_PERIOD / period;
            real error = core_cycles - $floor(core_cycles + 0.5);
            if (error < 1.0e-3 && error > -1.0e-3) begin
                return cycles;
            end
        end
        $fatal(1, "sweep: no %0d hclk cycles hold a whole number of %f ns core cycles", PHASE_SEARCH, period);
        return 0;
    endfunction

    // Fit the core period to those hclk cycles
    // The core period is rounded so that a whole number of core cycles fills
    // the phase period (45 in 16 hclk cycles at 0.888889 ns, 25 in 8 at
    // 0.8 ns). Every read started on an hclk edge of that period then meets
    // the same core phase, and its acknowledge arrives at the same edge.
    function automatic real phase_period(real period);
        int cycles = phase_cycles_of(period);
        return cycles * HOST_PERIOD / $floor(cycles * HOST_PERIOD / period + 0.5);
    endfunction

    // Run every lane at twice the core period
    int      phase_cycles = phase_cycles_of(grade_period());
    realtime core_period = phase_period(grade_period());
    realtime lane_period = 2.0 * core_period;

    // Run the clocks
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
    initial run_clock(hclk, HOST_PERIOD, HOST_START);

    // Number the hclk rising edges
    function automatic int host_edge();
        return $rtoi(($realtime - HOST_START - HOST_PERIOD / 2.0) / HOST_PERIOD + 0.5);
    endfunction

    // Check the two cycles of every ERROR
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

    // Check the response while hresetn is low
    // Edge 1 is the first edge at least 700 ps after the fall. hreadyout
    // must be 1 from edge 2 and hresp 0 from edge 3, as seen at the edge
    // after each.
    realtime fall_time = 0.0;
    bit      in_reset = 1'b0;
    int      reset_faults = 0;
    string   reset_detail = "";

    always @(posedge hclk) begin
        if (in_reset && !hresetn) begin
            if ($realtime >= fall_time + RESET_BOUND_PS / 1000.0 + 2.0 * HOST_PERIOD && hreadyout !== 1'b1) begin
                reset_faults++;
                reset_detail = $sformatf(" hreadyout %b at %0d ps after the fall", hreadyout,
                                         longint'(($realtime - fall_time) * 1000.0));
            end
            if ($realtime >= fall_time + RESET_BOUND_PS / 1000.0 + 3.0 * HOST_PERIOD && hresp !== 1'b0) begin
                reset_faults++;
                reset_detail = $sformatf(" hresp %b at %0d ps after the fall", hresp,
                                         longint'(($realtime - fall_time) * 1000.0));
            end
        end
    end

    // Check the fabric domain's flops for unknowns
    // The list of flops is written from the netlist under test.
    function automatic int unknown_flops(output string first);
        int count;

        count = 0;
        first = "";
        `include "read_flops.svh"
        return count;
    endfunction

    // Sweep settings
    string kind = "register";
    int edge_first = -1;
    int edge_last = 1;
    int offset_first = -800;
    int offset_last = 300;
    int offset_step = 10;

    // Results
    int failures = 0;
    int runs = 0;
    int okay_runs = 0;
    int error_runs = 0;
    logic [15:0] check_address[$];
    logic [31:0] check_expected[$];
    logic [31:0] target_word;
    logic [31:0] timing_word;

    // Fail with a message
    task automatic fail(string message);
        failures++;
        $display("sweep: FAIL %s (at %0.3f ns)", message, $realtime);
    endtask

    // Wait for an edge that starts a core phase period
    task automatic align();
        do begin
            @(posedge hclk);
        end while (host_edge() % phase_cycles != 0);
    endtask

    // Present one transfer and wait for its response
    task automatic access(input bit aligned, input bit write, input logic [15:0] address,
                          input logic [31:0] data, output logic [31:0] rdata, output bit error,
                          output int cycles);
        if (aligned) begin
            align();
        end else begin
            @(posedge hclk);
        end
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
            if (cycles > HANG_LIMIT) begin
                $display("sweep: FAIL access to 0x%04h did not finish in %0d cycles", address, HANG_LIMIT);
                $fatal(1, "sweep: hung access");
            end
        end while (!hreadyout);
        rdata = hrdata;
        error = hresp;
        if (cycles > PHASE_LIMIT) begin
            fail($sformatf("access to 0x%04h took %0d cycles", address, cycles));
        end
    endtask

    // Write one register and expect OKAY
    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        bit error;
        int cycles;

        access(1'b0, 1'b1, address, data, rdata, error, cycles);
        if (error) begin
            fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, address));
        end
    endtask

    // Read one register and expect OKAY with known bits
    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        bit error;
        int cycles;

        access(1'b0, 1'b0, address, 32'h0, data, error, cycles);
        if (error) begin
            fail($sformatf("read of 0x%04h got ERROR", address));
        end else if ($isunknown(data)) begin
            fail($sformatf("read of 0x%04h returned 0x%08h", address, data));
        end
    endtask

    // Write a reference sample behind the recorder
    // Sample s is in word s / 2 at bank (s / 2) mod 4, address s / 8, with
    // odd samples in the upper half.
    task automatic preload(input int sample, input logic [31:0] value);
        int word;
        int address;

        word = sample / 2;
        address = word / 4;
        case (word % 4)
            0: if (sample % 2) `READ_REFERENCE_WORDS0[address][63:32] = value;
               else `READ_REFERENCE_WORDS0[address][31:0] = value;
            1: if (sample % 2) `READ_REFERENCE_WORDS1[address][63:32] = value;
               else `READ_REFERENCE_WORDS1[address][31:0] = value;
            2: if (sample % 2) `READ_REFERENCE_WORDS2[address][63:32] = value;
               else `READ_REFERENCE_WORDS2[address][31:0] = value;
            default: if (sample % 2) `READ_REFERENCE_WORDS3[address][63:32] = value;
                     else `READ_REFERENCE_WORDS3[address][31:0] = value;
        endcase
    endtask

    // Give the address that a check expects a word at
    task automatic expect_word(input logic [15:0] address, input logic [31:0] value);
        for (int index = 0; index < check_address.size(); index++) begin
            if (check_address[index] == address) begin
                check_expected[index] = value;
                return;
            end
        end
        check_address.push_back(address);
        check_expected.push_back(value);
    endtask

    // Set the words of the next read
    task automatic set_targets(input logic [31:0] target, input logic [31:0] timing);
        target_word = target;
        timing_word = timing;
        if (kind == "block") begin
            preload(TARGET_SAMPLE, target);
            preload(TIMING_SAMPLE, timing);
            expect_word(REF_BLOCK + 16'(4 * TARGET_SAMPLE), target);
            expect_word(REF_BLOCK + 16'(4 * TIMING_SAMPLE), timing);
        end else begin
            write_register(STAGE_BASE + 16'(4 * TARGET_SLOT), target);
            write_register(STAGE_BASE + 16'(4 * TIMING_SLOT), timing);
            expect_word(STAGE_BASE + 16'(4 * TARGET_SLOT), target);
            expect_word(STAGE_BASE + 16'(4 * TIMING_SLOT), timing);
        end
    endtask

    // Read every checked address and compare
    task automatic read_back(output string details);
        logic [31:0] seen;

        details = "";
        for (int index = 0; index < check_address.size(); index++) begin
            read_register(check_address[index], seen);
            if (seen !== check_expected[index]) begin
                details = {details, $sformatf(" 0x%04h=0x%08h", check_address[index], seen)};
            end
        end
    endtask

    // Start the read under test and drop hresetn near one of its edges
    // The fall is placed from the acknowledge edge of the timing read, the
    // edge at which hreadyout rises, one edge before the master sees it.
    task automatic cut_read(input logic [15:0] address, input int finish_cycles, input int data_edge,
                            input int offset, output realtime acknowledge_edge, output realtime fall,
                            output logic [31:0] rdata, output bit error, output int cycles);
        realtime taken;

        align();
        #(DRIVE_DELAY);
        hsel = 1'b1;
        haddr = address;
        htrans = NONSEQ;
        hwrite = 1'b0;

        @(posedge hclk);
        taken = $realtime;
        if (!hreadyout) begin
            fail($sformatf("address phase of 0x%04h met hreadyout low", address));
        end
        acknowledge_edge = taken + (finish_cycles - 1) * HOST_PERIOD;
        fall = acknowledge_edge + data_edge * HOST_PERIOD + offset / 1000.0;
        if (fall < taken + DRIVE_DELAY + 0.1) begin
            $fatal(1, "sweep: fall at %0d ps from edge %0d comes before the data phase", offset, data_edge);
        end
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = IDLE;
        hwdata = 32'h0;

        // Drop hresetn while the master keeps waiting
        fork
            begin
                #(fall - $realtime);
                hresetn = 1'b0;
                fall_time = $realtime;
                in_reset = 1'b1;
            end
            begin
                cycles = 0;
                do begin
                    @(posedge hclk);
                    cycles++;
                    if (cycles > HANG_LIMIT) begin
                        $display("sweep: FAIL read of 0x%04h did not finish in %0d cycles", address, HANG_LIMIT);
                        $fatal(1, "sweep: hung access");
                    end
                end while (!hreadyout);
                rdata = hrdata;
                error = hresp;
            end
        join

        // Hold the reset for its minimum length
        if ($realtime < fall + RESET_LENGTH) begin
            #(fall + RESET_LENGTH - $realtime);
        end
        @(negedge hclk);
        hresetn = 1'b1;
        in_reset = 1'b0;
    endtask

    // Run one offset and judge the read
    task automatic sweep_point(input int data_edge, input int offset);
        logic [15:0] target_address;
        logic [15:0] timing_address;
        logic [31:0] rdata;
        logic [31:0] next_word;
        bit error;
        int cycles;
        int finish_cycles;
        int lone_before;
        int faults_before;
        int unknown;
        longint fall_from_acknowledge;
        realtime acknowledge_edge;
        realtime fall;
        string required;
        string outcome;
        string details;
        string mismatches;
        string first_unknown;
        bit wrong;

        target_address = kind == "block" ? REF_BLOCK + 16'(4 * TARGET_SAMPLE) : STAGE_BASE + 16'(4 * TARGET_SLOT);
        timing_address = kind == "block" ? REF_BLOCK + 16'(4 * TIMING_SAMPLE) : STAGE_BASE + 16'(4 * TIMING_SLOT);
        if (runs % 2 == 0) begin
            set_targets(PATTERN, ~PATTERN);
        end else begin
            set_targets(~PATTERN, PATTERN);
        end
        wrong = 1'b0;
        details = "";

        // Time the read at the same core phase
        access(1'b1, 1'b0, timing_address, 32'h0, rdata, error, finish_cycles);
        if (error || rdata !== timing_word || finish_cycles > OKAY_LIMIT) begin
            wrong = 1'b1;
            details = {details, $sformatf(" timing read %s 0x%08h in %0d cycles", error ? "ERROR" : "OKAY", rdata,
                                          finish_cycles)};
        end

        // Cut the read under test
        lone_before = lone_errors;
        faults_before = reset_faults;
        cut_read(target_address, finish_cycles, data_edge, offset, acknowledge_edge, fall, rdata, error, cycles);

        // Judge the response against the fall
        // A fall at least 700 ps before the edge ahead of the acknowledge
        // makes that edge edge 1, so the waiting read must end with ERROR. A
        // fall after that edge leaves the acknowledge edge as edge 1 or
        // earlier, so the read must complete with its data. A fall between
        // may do either.
        fall_from_acknowledge = longint'((fall - acknowledge_edge) * 1000.0);
        if (fall_from_acknowledge <= -(HOST_PERIOD_PS + RESET_BOUND_PS)) begin
            required = "error";
        end else if (fall_from_acknowledge <= -HOST_PERIOD_PS) begin
            required = "either";
        end else begin
            required = "okay";
        end
        outcome = error ? "error" : "okay";
        if (required != "either" && required != outcome) begin
            wrong = 1'b1;
            details = {details, $sformatf(" %s where %s is required", outcome, required)};
        end
        if (!error && rdata !== target_word) begin
            wrong = 1'b1;
            details = {details, $sformatf(" read 0x%08h for 0x%08h", rdata, target_word)};
        end
        if (!error && cycles != finish_cycles) begin
            wrong = 1'b1;
            details = {details, $sformatf(" OKAY after %0d cycles for %0d", cycles, finish_cycles)};
        end
        if (lone_errors != lone_before) begin
            wrong = 1'b1;
            details = {details, " ERROR without its first cycle"};
        end
        if (reset_faults != faults_before) begin
            wrong = 1'b1;
            details = {details, reset_detail};
        end

        // Take the next access at edge 3 after the rise
        next_word = 32'h1111_1111 * NEXT_SLOT ^ {32{runs[0]}};
        @(posedge hclk);
        write_register(STAGE_BASE + 16'(4 * NEXT_SLOT), next_word);
        expect_word(STAGE_BASE + 16'(4 * NEXT_SLOT), next_word);

        // Read every register back
        read_back(mismatches);
        if (mismatches != "") begin
            wrong = 1'b1;
            details = {details, " changed", mismatches};
        end
        unknown = unknown_flops(first_unknown);
        if (unknown != 0) begin
            wrong = 1'b1;
            details = {details, $sformatf(" %0d unknown flops, first %s", unknown, first_unknown)};
        end

        if (wrong) begin
            outcome = "WRONG";
        end
        $display("sweep: kind %s edge %0d offset %0d ps acknowledge %0d ps fall %0d ps required %s outcome %s cycles %0d%s",
                 kind, data_edge, offset, longint'(acknowledge_edge * 1000.0), longint'(fall * 1000.0), required,
                 outcome, cycles, details);
        runs++;
        if (wrong) begin
            fail($sformatf("%s read, edge %0d offset %0d ps:%s", kind, data_edge, offset, details));
        end else if (error) begin
            error_runs++;
        end else begin
            okay_runs++;
        end
    endtask

    initial begin
        logic [31:0] value;
        string unknown_name;

        void'($value$plusargs("kind=%s", kind));
        void'($value$plusargs("edge_first=%d", edge_first));
        void'($value$plusargs("edge_last=%d", edge_last));
        void'($value$plusargs("offset_first_ps=%d", offset_first));
        void'($value$plusargs("offset_last_ps=%d", offset_last));
        void'($value$plusargs("offset_step_ps=%d", offset_step));
        if (kind != "register" && kind != "block") begin
            $fatal(1, "sweep: unknown kind %s", kind);
        end
        $display("sweep: %s reads, edges %0d to %0d from the acknowledge, offsets %0d to %0d ps in steps of %0d ps",
                 kind, edge_first, edge_last, offset_first, offset_last, offset_step);
        $display("sweep: core period %0.9f ns, %0d core cycles in %0d hclk cycles, lane period %0.9f ns", core_period,
                 $rtoi(phase_cycles * HOST_PERIOD / core_period + 0.5), phase_cycles, lane_period);

        // Reset every domain from power-up
        #(RESET_LENGTH);
        rx_rst_n = 4'hF;
        hresetn = 1'b1;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        repeat (4 * RELEASE_CYCLES) @(posedge hclk);
        $display("sweep: out of reset at %0.3f ns", $realtime);
        watching = 1'b1;

        // Write every host register that holds a value
        for (int slot = 0; slot < 8; slot++) begin
            write_register(STAGE_BASE + 16'(4 * slot), 32'h1111_1111 * slot);
            expect_word(STAGE_BASE + 16'(4 * slot), 32'h1111_1111 * slot);
        end
        write_register(IRQ_ENABLE, 32'h0000_0015);
        expect_word(IRQ_ENABLE, 32'h0000_0015);
        write_register(TRAIN_DELAY, 32'h0000_05A5);
        expect_word(TRAIN_DELAY, 32'h0000_05A5);
        write_register(TRAIN_RANGE, 32'h02A5_035A);
        expect_word(TRAIN_RANGE, 32'h02A5_035A);
        write_register(TRAIN_STEP, 32'h0000_0005);
        expect_word(TRAIN_STEP, 32'h0000_0005);
        write_register(TRAIN_EPS, 32'h00A5_5A3C);
        expect_word(TRAIN_EPS, 32'h00A5_5A3C);
        expect_word(ID, IDENTITY);

        // Take the read-only registers as they stand
        for (int index = 0; index < 5; index++) begin
            logic [15:0] address;

            address = index == 0 ? CONFIG : index == 1 ? IRQ_STATUS : index == 2 ? PROFILE_CMD :
                      index == 3 ? REC_STATUS : TRAIN_STATUS;
            read_register(address, value);
            expect_word(address, value);
        end
        if (unknown_flops(unknown_name) != 0) begin
            fail($sformatf("unknown flop %s before the sweep", unknown_name));
        end

        // Sweep each edge
        for (int data_edge = edge_first; data_edge <= edge_last; data_edge++) begin
            for (int offset = offset_first; offset <= offset_last; offset += offset_step) begin
                sweep_point(data_edge, offset);
            end
        end

        $display("sweep: %0d points, %0d OKAY, %0d ERROR, %0d failures", runs, okay_runs, error_runs, failures);
        if (failures == 0) begin
            $display("SWEEP PASS");
        end else begin
            $display("SWEEP FAIL");
            $error("sweep: %0d failures", failures);
        end
        $finish;
    end

endmodule
