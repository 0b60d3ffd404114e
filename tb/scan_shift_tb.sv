// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int DOMAINS = 6;
    localparam realtime HALF_PERIOD = 5.0;
    localparam int REPORTED = 5;

    string domain_name [DOMAINS] = '{"core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"};

    logic                tick = 1'b0;
    logic [DOMAINS-1:0]  running = '0;
    logic [DOMAINS-1:0]  clocks;
    logic [CHAINS-1:0]   scan_in = '0;
    logic [CHAINS-1:0]   scan_out;

    int length [CHAINS];
    int invert [CHAINS];
    int domain [CHAINS];
    int errors = 0;

    logic        dac_valid;
    logic [55:0] dac_data;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;

    // Run every clock from one tick
    // Clocks start and stop only while the tick is low, so no domain sees
    // a short pulse.
    always #(HALF_PERIOD) tick = ~tick;
    assign clocks = {DOMAINS{tick}} & running;

    flycatcher_dpd dut (
        .core_clk    (clocks[0]),
        .core_rst_n  (1'b1),
        .seq_valid   (1'b0),
        .seq_profile (6'd0),
        .seq_data    (48'd0),
        .dac_valid   (dac_valid),
        .dac_data    (dac_data),
        .rx_clk0     (clocks[1]),
        .rx_clk1     (clocks[2]),
        .rx_clk2     (clocks[3]),
        .rx_clk3     (clocks[4]),
        .rx_rst_n0   (1'b1),
        .rx_rst_n1   (1'b1),
        .rx_rst_n2   (1'b1),
        .rx_rst_n3   (1'b1),
        .rx_data0    (32'd0),
        .rx_data1    (32'd0),
        .rx_data2    (32'd0),
        .rx_data3    (32'd0),
        .hclk        (clocks[5]),
        .hresetn     (1'b1),
        .hsel        (1'b0),
        .haddr       (16'd0),
        .htrans      (2'd0),
        .hwrite      (1'b0),
        .hsize       (3'd2),
        .hwdata      (32'd0),
        .hready      (1'b1),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .hrdata      (hrdata),
        .irq         (irq),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Shift a random pattern through the chains of the given domains
    // Each chain takes 2L bits and must return each of them L shifts later,
    // inverted where the trace found an odd number of inversions.
    task automatic shift(input logic [DOMAINS-1:0] domains, input string label);
        bit pattern [CHAINS][$];
        int mismatches [CHAINS];
        int shifts = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            mismatches[chain] = 0;
            if (domains[domain[chain]]) begin
                for (int bit_index = 0; bit_index < 2 * length[chain]; bit_index++) begin
                    pattern[chain].push_back(1'($urandom));
                end
                shifts = (3 * length[chain] > shifts) ? 3 * length[chain] : shifts;
            end
        end
        $display("scan: %s, %0d shifts", label, shifts);

        @(negedge tick);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = domains[domain[chain]] ? pattern[chain][0] : 1'b0;
        end
        running = domains;

        for (int edge_count = 1; edge_count < shifts; edge_count++) begin
            @(negedge tick);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                logic expected;
                if (!domains[domain[chain]]) begin
                    continue;
                end

                // Compare the bit that entered L shifts ago
                position = edge_count - length[chain];
                if (position >= 0 && position < 2 * length[chain]) begin
                    expected = pattern[chain][position] ^ invert[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < REPORTED) begin
                            $display("scan: chain %0d bit %0d of %0d read %b, expected %b",
                                     chain, position, 2 * length[chain], scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end

                // Present the next bit
                scan_in[chain] = (edge_count < 2 * length[chain]) ? pattern[chain][edge_count] : 1'($urandom);
            end
        end
        running = '0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!domains[domain[chain]]) begin
                continue;
            end
            if (mismatches[chain] != 0) begin
                $display("scan: chain %0d on %s lost %0d of %0d bits in %s",
                         chain, domain_name[domain[chain]], mismatches[chain], 2 * length[chain], label);
                errors++;
            end else begin
                $display("scan: chain %0d on %s passed %0d bits in %s",
                         chain, domain_name[domain[chain]], 2 * length[chain], label);
            end
        end
    endtask

    initial begin
        int seed;

        // Read the traced chains
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            length[chain] = 0;
            invert[chain] = 0;
            domain[chain] = 0;
            name = $sformatf("length%0d=%%d", chain);
            void'($value$plusargs(name, length[chain]));
            name = $sformatf("invert%0d=%%d", chain);
            void'($value$plusargs(name, invert[chain]));
            name = $sformatf("domain%0d=%%d", chain);
            void'($value$plusargs(name, domain[chain]));
            if (length[chain] <= 0 || domain[chain] < 0 || domain[chain] >= DOMAINS) begin
                $display("scan: chain %0d has no traced length", chain);
                errors++;
            end else begin
                $display("scan: chain %0d on %s, %0d flops, %s", chain, domain_name[domain[chain]],
                         length[chain], invert[chain] ? "inverting" : "not inverting");
            end
        end

        // Shift every chain with every clock running
        if (errors == 0) begin
            shift('1, "all clocks");
        end

        // Shift each domain alone
        // A flop of another domain in a chain holds still here and loses bits.
        if (errors == 0) begin
            for (int clock = 0; clock < DOMAINS; clock++) begin
                shift(DOMAINS'(1) << clock, {domain_name[clock], " alone"});
            end
        end

        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
            $error("scan: %0d faults", errors);
        end
        $finish;
    end

endmodule
