// Block recorder

module recorder (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic [55:0] dac_data,
    input  logic        pulse_start,
    input  logic        group_valid,
    input  logic [95:0] group_data,
    input  logic        aligned,
    input  logic        align_error,

    input  logic        cmd_arm,
    input  logic        cmd_abort,
    output logic        armed,
    output logic        running,
    output logic        done,
    output logic        error,
    output logic        aborted,
    output logic        rec_done_pulse,
    output logic        rec_error_pulse,

    input  logic        ref_rd_en,
    input  logic [10:0] ref_rd_index,
    output logic [31:0] ref_rd_data,
    input  logic        cap_rd_en,
    input  logic [10:0] cap_rd_index,
    output logic [31:0] cap_rd_data,

    input  logic        host_rd_en,
    input  logic        host_rd_block,
    input  logic [10:0] host_rd_index,
    output logic [31:0] host_rd_data
);

    logic [55:0] output_word;
    logic        output_pulse_start;
    logic        group_seen;
    logic [95:0] group_word;
    logic        aligned_seen;
    logic        align_error_seen;

    logic        recording;
    logic        start;
    logic        alignment_lost;
    logic [9:0]  reference_count;
    logic        reference_full;
    logic [8:0]  capture_count;
    logic        capture_full;
    logic        reference_write;
    logic        capture_write;

    logic [63:0] reference_wdata;
    logic [63:0] capture_low_wdata;
    logic [63:0] capture_high_wdata;

    logic        reference_read;
    logic [10:0] reference_index;
    logic        capture_read;
    logic [10:0] capture_index;

    logic        reference_read_pending;
    logic [1:0]  reference_read_bank;
    logic        reference_read_half;
    logic        capture_read_pending;
    logic [1:0]  capture_read_bank;
    logic        capture_read_half;
    logic        host_block;

    logic [63:0] reference_rdata [4];
    logic [63:0] capture_rdata [4];
    logic [63:0] reference_word;
    logic [63:0] capture_word;

    // Register the recorded streams
    always_ff @(posedge clk) begin
        output_word <= dac_data;
        group_word  <= group_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            output_pulse_start <= 1'b0;
            group_seen         <= 1'b0;
            aligned_seen       <= 1'b0;
            align_error_seen   <= 1'b0;
        end else begin
            output_pulse_start <= pulse_start;
            group_seen         <= group_valid;
            aligned_seen       <= aligned;
            align_error_seen   <= align_error;
        end
    end

    // Start at the first pulse while armed
    // The stream register delays pulse_start and the samples alike, so a
    // pulse start in the arm cycle itself is still taken.
    assign recording      = armed || running;
    assign start          = armed && output_pulse_start;
    assign alignment_lost = !aligned_seen || align_error_seen;

    // Track the recording
    always_ff @(posedge clk) begin
        if (rst) begin
            armed           <= 1'b0;
            running         <= 1'b0;
            done            <= 1'b0;
            error           <= 1'b0;
            aborted         <= 1'b0;
            rec_done_pulse  <= 1'b0;
            rec_error_pulse <= 1'b0;
        end else begin
            rec_done_pulse  <= 1'b0;
            rec_error_pulse <= 1'b0;
            if (cmd_abort && recording) begin
                armed   <= 1'b0;
                running <= 1'b0;
                aborted <= 1'b1;
            end else if (cmd_arm && !recording) begin
                armed   <= 1'b1;
                done    <= 1'b0;
                error   <= 1'b0;
                aborted <= 1'b0;
            end else if (start) begin
                armed <= 1'b0;
                if (alignment_lost) begin
                    error           <= 1'b1;
                    rec_error_pulse <= 1'b1;
                end else begin
                    running <= 1'b1;
                end
            end else if (running) begin
                if (!capture_full && alignment_lost) begin
                    running         <= 1'b0;
                    error           <= 1'b1;
                    rec_error_pulse <= 1'b1;
                end else if (reference_full && capture_full) begin
                    running        <= 1'b0;
                    done           <= 1'b1;
                    rec_done_pulse <= 1'b1;
                end
            end
        end
    end

    // Count the written words and groups
    assign reference_write = start || (running && !reference_full);
    assign capture_write   = group_seen && (start || (running && !capture_full));

    always_ff @(posedge clk) begin
        if (rst || (cmd_arm && !recording)) begin
            reference_count <= 10'd0;
            reference_full  <= 1'b0;
        end else if (reference_write) begin
            reference_count <= reference_count + 10'd1;
            if (reference_count == 10'd1023) begin
                reference_full <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || (cmd_arm && !recording)) begin
            capture_count <= 9'd0;
            capture_full  <= 1'b0;
        end else if (capture_write) begin
            capture_count <= capture_count + 9'd1;
            if (capture_count == 9'd511) begin
                capture_full <= 1'b1;
            end
        end
    end

    // Sign-extend samples into words
    assign reference_wdata = {{2{output_word[55]}}, output_word[55:42],
                              {2{output_word[41]}}, output_word[41:28],
                              {2{output_word[27]}}, output_word[27:14],
                              {2{output_word[13]}}, output_word[13:0]};

    assign capture_low_wdata  = {{4{group_word[35]}}, group_word[35:24],
                                 {4{group_word[47]}}, group_word[47:36],
                                 {4{group_word[11]}}, group_word[11:0],
                                 {4{group_word[23]}}, group_word[23:12]};

    assign capture_high_wdata = {{4{group_word[83]}}, group_word[83:72],
                                 {4{group_word[95]}}, group_word[95:84],
                                 {4{group_word[59]}}, group_word[59:48],
                                 {4{group_word[71]}}, group_word[71:60]};

    // Merge host and trainer reads
    // Reads are ignored while a recording owns the banks.
    assign reference_read  = !recording && (ref_rd_en || (host_rd_en && !host_rd_block));
    assign reference_index = host_rd_en ? host_rd_index : ref_rd_index;
    assign capture_read    = !recording && (cap_rd_en || (host_rd_en && host_rd_block));
    assign capture_index   = host_rd_en ? host_rd_index : cap_rd_index;

    // Place the banks
    // Each bank's clock passes only the edges at which it is enabled.
    for (genvar b = 0; b < 4; b++) begin : banks
        logic reference_select;
        logic capture_select;
        logic reference_bank_write;
        logic capture_bank_write;
        logic reference_enable;
        logic capture_enable;
        logic reference_clk;
        logic capture_clk;

        assign reference_bank_write = reference_write && (reference_count[1:0] == 2'(b));
        assign reference_select     = reference_read && (reference_index[2:1] == 2'(b));
        assign capture_bank_write   = capture_write && (capture_count[0] == 1'(b / 2));
        assign capture_select       = capture_read && (capture_index[2:1] == 2'(b));
        assign reference_enable     = reference_bank_write || reference_select;
        assign capture_enable       = capture_bank_write || capture_select;

        clock_gate reference_gate (
            .clk     (clk),
            .enable  (reference_enable),
            .scan_en (scan_en),
            .gclk    (reference_clk)
        );

        block_ram reference_bank (
            .clk   (reference_clk),
            .ce    (reference_enable),
            .we    (reference_bank_write),
            .addr  (recording ? reference_count[9:2] : reference_index[10:3]),
            .wdata (reference_wdata),
            .rdata (reference_rdata[b])
        );

        clock_gate capture_gate (
            .clk     (clk),
            .enable  (capture_enable),
            .scan_en (scan_en),
            .gclk    (capture_clk)
        );

        block_ram capture_bank (
            .clk   (capture_clk),
            .ce    (capture_enable),
            .we    (capture_bank_write),
            .addr  (recording ? capture_count[8:1] : capture_index[10:3]),
            .wdata ((b % 2 == 0) ? capture_low_wdata : capture_high_wdata),
            .rdata (capture_rdata[b])
        );
    end

    // Remember where each read lands
    always_ff @(posedge clk) begin
        if (rst) begin
            reference_read_pending <= 1'b0;
            capture_read_pending   <= 1'b0;
        end else begin
            reference_read_pending <= reference_read;
            capture_read_pending   <= capture_read;
        end
    end

    always_ff @(posedge clk) begin
        reference_read_bank <= reference_index[2:1];
        reference_read_half <= reference_index[0];
        capture_read_bank   <= capture_index[2:1];
        capture_read_half   <= capture_index[0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            host_block <= 1'b0;
        end else if (host_rd_en) begin
            host_block <= host_rd_block;
        end
    end

    // Select the bank and the sample
    assign reference_word = reference_rdata[reference_read_bank];
    assign capture_word   = capture_rdata[capture_read_bank];

    always_ff @(posedge clk) begin
        if (rst) begin
            ref_rd_data <= 32'd0;
        end else if (reference_read_pending) begin
            ref_rd_data <= reference_read_half ? reference_word[63:32] : reference_word[31:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cap_rd_data <= 32'd0;
        end else if (capture_read_pending) begin
            cap_rd_data <= capture_read_half ? capture_word[63:32] : capture_word[31:0];
        end
    end

    assign host_rd_data = host_block ? cap_rd_data : ref_rd_data;

endmodule
