// Lane deskew

module deskew #(
    parameter int WAIT_CYCLES = 48
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [3:0]       lane_ready,
    input  logic [3:0]       lane_flushed,
    input  logic [3:0]       lane_backlog,
    input  logic [3:0]       head_valid,
    input  logic [3:0][31:0] head_word,
    output logic [3:0]       pop,
    output logic [3:0]       flush,
    output logic             group_valid,
    output logic [95:0]      group_data,
    output logic             aligned,
    output logic             align_error
);

    typedef enum logic [1:0] {
        FLUSHING,
        SEARCHING,
        READING
    } state_t;

    state_t     state;
    state_t     state_next;
    logic [5:0] timer;
    logic [5:0] timer_next;
    logic [3:0] marker;
    logic [3:0] hold;
    logic       all_ready;
    logic       all_valid;
    logic       same_sequence;
    logic       deliver;
    logic       group_clock;
    logic       alignment_lost;

    // Decode the head words
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            marker[lane] = head_word[lane][31];
        end
    end

    assign all_ready     = &lane_ready;
    assign all_valid     = &head_valid;
    assign same_sequence = (head_word[1][29:24] == head_word[0][29:24])
                        && (head_word[2][29:24] == head_word[0][29:24])
                        && (head_word[3][29:24] == head_word[0][29:24]);

    // Hold markers until the wait runs out
    // The wait drops a marker of a lane whose clock has stopped, so the stale
    // marker is never paired with the next marker of the other lanes.
    assign hold = head_valid & marker & ~lane_backlog & {4{timer != 6'(WAIT_CYCLES)}};

    // Choose the pops and the next state
    always_comb begin
        state_next     = state;
        timer_next     = 6'd0;
        pop            = 4'd0;
        deliver        = 1'b0;
        alignment_lost = 1'b0;

        case (state)

            FLUSHING: begin
                pop = head_valid;
                if (all_ready && &lane_flushed) begin
                    state_next = SEARCHING;
                end
            end

            SEARCHING: begin
                if (!all_ready) begin
                    state_next = FLUSHING;
                end else if (&hold && same_sequence) begin
                    pop        = 4'hf;
                    deliver    = 1'b1;
                    state_next = READING;
                end else begin
                    pop = head_valid & ~hold;
                    if (|hold && timer != 6'(WAIT_CYCLES)) begin
                        timer_next = timer + 6'd1;
                    end
                end
            end

            READING: begin
                if (!all_ready || |lane_backlog) begin
                    alignment_lost = 1'b1;
                    state_next     = FLUSHING;
                end else if (all_valid) begin
                    if (same_sequence) begin
                        pop     = 4'hf;
                        deliver = 1'b1;
                    end else begin
                        alignment_lost = 1'b1;
                        state_next     = FLUSHING;
                    end
                end
            end

            default: begin
                state_next = FLUSHING;
            end

        endcase
    end

    // Discard what every lane holds on entering the flush
    assign flush = {4{state != FLUSHING && state_next == FLUSHING}};

    // Register the state
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= FLUSHING;
            timer <= 6'd0;
        end else begin
            state <= state_next;
            timer <= timer_next;
        end
    end

    // Register the outputs
    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
            aligned     <= 1'b0;
            align_error <= 1'b0;
        end else begin
            group_valid <= deliver;
            aligned     <= state_next == READING;
            align_error <= alignment_lost;
        end
    end

    // Clock the group word only when a group is delivered
    clock_gate group_gate (
        .clk     (clk),
        .enable  (deliver),
        .scan_en (scan_en),
        .gclk    (group_clock)
    );

    always_ff @(posedge group_clock) begin
        for (int lane = 0; lane < 4; lane++) begin
            group_data[24 * lane +: 24] <= head_word[lane][23:0];
        end
    end

endmodule
