// Lane receive side

module lane_rx (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_rst,
    input  logic [31:0] rx_data,
    input  logic [5:0]  read_gray,
    output logic        write_enable,
    output logic [4:0]  write_address,
    output logic [31:0] write_data,
    output logic [5:0]  write_gray,
    output logic        overflow,
    output logic        in_reset
);

    logic [31:0] port_word;
    logic        core_rst_seen;
    logic        lane_rst;
    logic [1:0]  reset_delay;
    logic [5:0]  read_gray_seen;
    logic [5:0]  read_pointer;
    logic [5:0]  write_pointer;
    logic [5:0]  write_next;
    logic        data_word;
    logic        full;
    logic        empty;

    // Register the lane port
    always_ff @(posedge clk) begin
        port_word <= rx_data;
    end

    // Bring in the core reset
    sync_2ff #(.WIDTH(1)) core_reset_sync (
        .clk (clk),
        .d   (core_rst),
        .q   (core_rst_seen)
    );

    assign lane_rst = rst | core_rst_seen;

    // Delay the pointer clear behind the reset flag
    // The flag is raised two lane cycles before the write pointer jumps to
    // zero, so the core has stopped using the pointer when the multi-bit
    // change reaches its synchronizer.
    always_ff @(posedge clk) begin
        reset_delay <= {reset_delay[0], lane_rst};
        in_reset    <= lane_rst | reset_delay[0] | reset_delay[1];
    end

    // Bring in the read pointer
    sync_2ff #(.WIDTH(6)) read_pointer_sync (
        .clk (clk),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            read_pointer[bit_index] = ^(read_gray_seen >> bit_index);
        end
    end

    // Test the buffer level
    assign full  = (write_pointer[5] != read_pointer[5]) && (write_pointer[4:0] == read_pointer[4:0]);
    assign empty = write_pointer == read_pointer;

    // Decide on the word
    assign data_word     = !port_word[30] && !in_reset && !lane_rst;
    assign write_enable  = data_word && !full && !overflow;
    assign write_address = write_pointer[4:0];
    assign write_data    = port_word;
    assign write_next    = write_pointer + 6'd1;

    // Step the write pointer
    always_ff @(posedge clk) begin
        if (reset_delay[1]) begin
            write_pointer <= 6'd0;
            write_gray    <= 6'd0;
        end else if (write_enable) begin
            write_pointer <= write_next;
            write_gray    <= write_next ^ (write_next >> 1);
        end
    end

    // Hold the overflow until the core has emptied the buffer
    // Words are dropped while the flag is set, so the read pointer can catch
    // the frozen write pointer and the flag clears on an empty buffer.
    always_ff @(posedge clk) begin
        if (reset_delay[1]) begin
            overflow <= 1'b0;
        end else if (data_word && full) begin
            overflow <= 1'b1;
        end else if (overflow && empty) begin
            overflow <= 1'b0;
        end
    end

endmodule
