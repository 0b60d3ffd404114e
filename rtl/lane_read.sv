// Lane read side

module lane_read #(
    parameter int BACKLOG_LIMIT = 20
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [5:0]  write_gray,
    input  logic        overflow,
    input  logic        in_reset,
    output logic [5:0]  read_gray,
    output logic        read_enable,
    output logic [4:0]  read_address,
    input  logic [31:0] read_data,
    input  logic        pop,
    input  logic        flush,
    output logic        head_valid,
    output logic [31:0] head_word,
    output logic        lane_ready,
    output logic        lane_flushed,
    output logic        lane_backlog,
    output logic        lane_overflow,
    output logic        lane_in_reset
);

    logic [5:0]  write_gray_seen;
    logic [5:0]  write_pointer;
    logic [5:0]  fetch_pointer;
    logic [5:0]  fetch_next;
    logic [5:0]  consume_pointer;
    logic [5:0]  held;
    logic        hold_lane;
    logic        available;
    logic        take;
    logic        in_flight;
    logic        spare_valid;
    logic [31:0] spare_word;
    logic [1:0]  kept;
    logic [5:0]  flush_left;

    // Bring in the lane flags
    sync_2ff #(.WIDTH(1)) overflow_sync (
        .clk (clk),
        .d   (overflow),
        .q   (lane_overflow)
    );

    sync_2ff #(.WIDTH(1)) in_reset_sync (
        .clk (clk),
        .d   (in_reset),
        .q   (lane_in_reset)
    );

    assign lane_ready = !lane_in_reset && !lane_overflow;
    assign hold_lane  = rst || lane_in_reset;

    // Bring in the write pointer
    sync_2ff #(.WIDTH(6)) write_pointer_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            write_pointer[bit_index] = ^(write_gray_seen >> bit_index);
        end
    end

    // Fetch while fewer than two words wait
    assign take         = pop && head_valid;
    assign available    = fetch_pointer != write_pointer;
    assign kept         = 2'(head_valid) + 2'(spare_valid) + 2'(in_flight) - 2'(take);
    assign read_enable  = !hold_lane && available && kept <= 2'd1;
    assign read_address = fetch_pointer[4:0];
    assign fetch_next   = fetch_pointer + 6'd1;

    // Step the read pointer
    // The lane is in reset while the pointer returns to zero, so the jump of
    // several Gray bits is never used on the lane side.
    always_ff @(posedge clk) begin
        if (hold_lane) begin
            fetch_pointer <= 6'd0;
            read_gray     <= 6'd0;
            in_flight     <= 1'b0;
        end else begin
            in_flight <= read_enable;
            if (read_enable) begin
                fetch_pointer <= fetch_next;
                read_gray     <= fetch_next ^ (fetch_next >> 1);
            end
        end
    end

    // Move words into the head and spare registers
    always_ff @(posedge clk) begin
        if (hold_lane) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (take || !head_valid) begin
            if (spare_valid) begin
                head_valid  <= 1'b1;
                head_word   <= spare_word;
                spare_valid <= in_flight;
                spare_word  <= read_data;
            end else begin
                head_valid  <= in_flight;
                head_word   <= read_data;
            end
        end else if (!spare_valid) begin
            spare_valid <= in_flight;
            spare_word  <= read_data;
        end
    end

    // Count the words not yet consumed
    always_ff @(posedge clk) begin
        if (hold_lane) begin
            consume_pointer <= 6'd0;
        end else if (take) begin
            consume_pointer <= consume_pointer + 6'd1;
        end
    end

    assign held = write_pointer - consume_pointer;

    always_ff @(posedge clk) begin
        if (hold_lane) begin
            lane_backlog <= 1'b0;
        end else begin
            lane_backlog <= held >= 6'(BACKLOG_LIMIT);
        end
    end

    // Count down the words held when a flush begins
    // An empty lane is never seen while words arrive, because the read
    // pipeline is longer than the word interval, so the flush counts instead.
    always_ff @(posedge clk) begin
        if (hold_lane) begin
            flush_left <= 6'd0;
        end else if (flush) begin
            flush_left <= held - 6'(take);
        end else if (take && flush_left != 6'd0) begin
            flush_left <= flush_left - 6'd1;
        end
    end

    assign lane_flushed = flush_left == 6'd0;

endmodule
