// Drive FIR

module drive_fir #(
    parameter int TAPS = 3
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         seq_valid,
    input  logic [5:0]   seq_profile,
    input  logic [47:0]  seq_data,

    output logic         prof_rd_req,
    output logic [5:0]   prof_rd_addr,
    input  logic [255:0] prof_rd_data,

    output logic         dac_valid,
    output logic [55:0]  dac_data,
    output logic         pulse_start_out
);

    localparam int SAMPLE_WIDTH  = 12;
    localparam int COEF_WIDTH    = 16;
    localparam int OUTPUT_WIDTH  = 14;
    localparam int SLOT_WIDTH    = 2 * COEF_WIDTH;
    localparam int PART          = 5;
    localparam int TOP           = COEF_WIDTH - 2 * PART;
    localparam int PART_WIDTH    = PART + SAMPLE_WIDTH + 1;
    localparam int TOP_WIDTH     = TOP + SAMPLE_WIDTH + 1;
    localparam int HIGH_WIDTH    = COEF_WIDTH - PART + SAMPLE_WIDTH + 1;
    // Widen products and sums by one bit
    // The imaginary part reaches +2^27 when every operand is at its minimum,
    // so a product needs 29 bits and TAPS of them need one bit more.
    localparam int PRODUCT_WIDTH = COEF_WIDTH + SAMPLE_WIDTH + 1;
    localparam int SUM_WIDTH     = PRODUCT_WIDTH + $clog2(TAPS + 1) - 1;
    localparam int ROUND_SHIFT   = 14;
    localparam int ROUND_WIDTH   = SUM_WIDTH - ROUND_SHIFT + 1;
    localparam int LATENCY       = 10;
    localparam int DELAYS        = TAPS / 2 + 1;

    localparam logic signed [ROUND_WIDTH-1:0] OUTPUT_MAX = ROUND_WIDTH'((1 << (OUTPUT_WIDTH - 1)) - 1);
    localparam logic signed [ROUND_WIDTH-1:0] OUTPUT_MIN = -ROUND_WIDTH'(1 << (OUTPUT_WIDTH - 1));

    // Input port register
    logic                           input_valid;
    logic [5:0]                     input_profile;
    logic [47:0]                    input_data;

    // Boundary and sample delay
    logic                           boundary;
    logic                           delay1_valid;
    logic [5:0]                     delay1_profile;
    logic [47:0]                    delay1_data;
    logic [47:0]                    delay2_data;
    logic [LATENCY-2:0]             boundary_pipe;
    logic [LATENCY-1:0]             fill_pipe;

    // Coefficients
    logic                           stage_clk;
    logic                           coef_enable;
    logic                           coef_clk;
    logic [SLOT_WIDTH-1:0]          staged_slot [2][TAPS];
    logic signed [COEF_WIDTH-1:0]   coef_i      [2][TAPS];
    logic signed [COEF_WIDTH-1:0]   coef_q      [2][TAPS];

    // Multiplier operands and products, by sample and tap
    logic signed [SAMPLE_WIDTH-1:0] operand_i   [2][TAPS];
    logic signed [SAMPLE_WIDTH-1:0] operand_q   [2][TAPS];
    logic signed [PART_WIDTH-1:0]   real_part   [2][TAPS][2];
    logic signed [PART_WIDTH-1:0]   imag_part   [2][TAPS][2];
    logic signed [TOP_WIDTH-1:0]    real_top    [2][TAPS];
    logic signed [TOP_WIDTH-1:0]    imag_top    [2][TAPS];
    logic signed [HIGH_WIDTH-1:0]   real_high   [2][TAPS];
    logic signed [PART_WIDTH-1:0]   real_low    [2][TAPS];
    logic signed [HIGH_WIDTH-1:0]   imag_high   [2][TAPS];
    logic signed [PART_WIDTH-1:0]   imag_low    [2][TAPS];
    logic signed [PRODUCT_WIDTH-1:0] product_re [2][TAPS];
    logic signed [PRODUCT_WIDTH-1:0] product_im [2][TAPS];

    // Tap sums, by phase and output delay
    logic signed [SUM_WIDTH-1:0]    group_re    [2][DELAYS];
    logic signed [SUM_WIDTH-1:0]    group_im    [2][DELAYS];
    logic signed [SUM_WIDTH-1:0]    chain_re    [2][DELAYS-1];
    logic signed [SUM_WIDTH-1:0]    chain_im    [2][DELAYS-1];
    logic signed [SUM_WIDTH-1:0]    sum_re      [2];
    logic signed [SUM_WIDTH-1:0]    sum_im      [2];
    logic [OUTPUT_WIDTH-1:0]        result_i    [2];
    logic [OUTPUT_WIDTH-1:0]        result_q    [2];

    // Round half up and saturate
    function automatic logic [OUTPUT_WIDTH-1:0] round_saturate(input logic signed [SUM_WIDTH-1:0] sum);
        logic signed [ROUND_WIDTH-1:0] rounded;
        rounded = ROUND_WIDTH'($signed(sum[SUM_WIDTH-1:ROUND_SHIFT])) + ROUND_WIDTH'(sum[ROUND_SHIFT-1]);
        if (rounded > OUTPUT_MAX) begin
            return OUTPUT_MAX[OUTPUT_WIDTH-1:0];
        end else if (rounded < OUTPUT_MIN) begin
            return OUTPUT_MIN[OUTPUT_WIDTH-1:0];
        end
        return rounded[OUTPUT_WIDTH-1:0];
    endfunction

    // Edge 0: capture the sequencer port
    always_ff @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= seq_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_profile <= seq_profile;
        input_data    <= seq_data;
    end

    // Detect a pulse boundary
    assign boundary = input_valid && (!delay1_valid || input_profile != delay1_profile);

    // Read the profile at a boundary
    // The request is combinational from the port register, so the SRAM
    // samples it at edge 1 and its word is ready for staging at edge 2.
    assign prof_rd_req  = boundary;
    assign prof_rd_addr = input_profile;

    // Edge 1: delay the samples, zero an invalid cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            delay1_valid <= 1'b0;
        end else begin
            delay1_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        delay1_profile <= input_profile;
        delay1_data    <= input_valid ? input_data : '0;
    end

    // Track boundaries and pipeline fill to the output
    always_ff @(posedge clk) begin
        if (rst) begin
            boundary_pipe <= '0;
            fill_pipe     <= '0;
        end else begin
            boundary_pipe <= {boundary_pipe[LATENCY-3:0], boundary};
            fill_pipe     <= {fill_pipe[LATENCY-2:0], 1'b1};
        end
    end

    // Edge 2: stage the profile word
    clock_gate stage_gate (
        .clk     (clk),
        .enable  (boundary_pipe[0]),
        .scan_en (scan_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < TAPS; k++) begin
                staged_slot[p][k] <= prof_rd_data[SLOT_WIDTH*(4*p+k) +: SLOT_WIDTH];
            end
        end
    end

    always_ff @(posedge clk) begin
        delay2_data <= delay1_data;
    end

    // Edge 3: load the coefficients with their first samples
    assign coef_enable = boundary_pipe[1] || rst;

    clock_gate coef_gate (
        .clk     (clk),
        .enable  (coef_enable),
        .scan_en (scan_en),
        .gclk    (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < TAPS; k++) begin
                if (rst) begin
                    coef_i[p][k] <= '0;
                    coef_q[p][k] <= '0;
                end else begin
                    coef_i[p][k] <= staged_slot[p][k][COEF_WIDTH-1:0];
                    coef_q[p][k] <= staged_slot[p][k][SLOT_WIDTH-1:COEF_WIDTH];
                end
            end
        end
    end

    // Copy the samples once per tap
    // Each sample feeds the multipliers of every tap, so one register per
    // tap keeps the fan-out of each operand bit near thirty.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < TAPS; k++) begin
                operand_i[s][k] <= delay2_data[2*SAMPLE_WIDTH*s +: SAMPLE_WIDTH];
                operand_q[s][k] <= delay2_data[2*SAMPLE_WIDTH*s+SAMPLE_WIDTH +: SAMPLE_WIDTH];
            end
        end
    end

    // Edges 4 to 6: complex multipliers
    // Sample s at tap k belongs to output phase (s + k) mod 2. Each product
    // is split on three parts of the coefficient, bits 4 to 0 and 9 to 5
    // taken as unsigned and bits 15 to 10 as signed. Edge 5 joins the upper
    // two parts and edge 6 the whole product.
    for (genvar s = 0; s < 2; s++) begin : sample
        for (genvar k = 0; k < TAPS; k++) begin : tap
            localparam int PHASE = (s + k) % 2;

            logic signed [PART:0]  coef_i_part [2];
            logic signed [PART:0]  coef_q_part [2];
            logic signed [TOP-1:0] coef_i_top;
            logic signed [TOP-1:0] coef_q_top;

            // Split the coefficients into parts
            for (genvar j = 0; j < 2; j++) begin : part
                assign coef_i_part[j] = {1'b0, coef_i[PHASE][k][PART*j +: PART]};
                assign coef_q_part[j] = {1'b0, coef_q[PHASE][k][PART*j +: PART]};
            end

            assign coef_i_top = coef_i[PHASE][k][COEF_WIDTH-1:2*PART];
            assign coef_q_top = coef_q[PHASE][k][COEF_WIDTH-1:2*PART];

            // Multiply by each part
            always_ff @(posedge clk) begin
                for (int j = 0; j < 2; j++) begin
                    real_part[s][k][j] <= coef_i_part[j] * operand_i[s][k] - coef_q_part[j] * operand_q[s][k];
                    imag_part[s][k][j] <= coef_i_part[j] * operand_q[s][k] + coef_q_part[j] * operand_i[s][k];
                end
                real_top[s][k] <= coef_i_top * operand_i[s][k] - coef_q_top * operand_q[s][k];
                imag_top[s][k] <= coef_i_top * operand_q[s][k] + coef_q_top * operand_i[s][k];
            end

            // Join the upper parts
            always_ff @(posedge clk) begin
                real_high[s][k] <= (HIGH_WIDTH'(real_top[s][k]) <<< PART) + HIGH_WIDTH'(real_part[s][k][1]);
                imag_high[s][k] <= (HIGH_WIDTH'(imag_top[s][k]) <<< PART) + HIGH_WIDTH'(imag_part[s][k][1]);
                real_low[s][k]  <= real_part[s][k][0];
                imag_low[s][k]  <= imag_part[s][k][0];
            end

            // Join the whole product
            always_ff @(posedge clk) begin
                product_re[s][k] <= (PRODUCT_WIDTH'(real_high[s][k]) <<< PART) + PRODUCT_WIDTH'(real_low[s][k]);
                product_im[s][k] <= (PRODUCT_WIDTH'(imag_high[s][k]) <<< PART) + PRODUCT_WIDTH'(imag_low[s][k]);
            end
        end
    end

    // Edges 7 and 8: transposed tap sums
    // Products of one input cycle that reach the same output phase d cycles
    // later form group d. Groups 1 and up run down a chain one cycle ahead,
    // so the last stage adds only group 0 to the chain head.
    for (genvar p = 0; p < 2; p++) begin : phase
        localparam int LAST = (TAPS - p) / 2;

        for (genvar d = 0; d <= LAST; d++) begin : delay
            localparam int FIRST_TAP  = 2 * d + p;
            localparam int SECOND_TAP = 2 * d + p - 1;

            // Add the products of one group
            if (SECOND_TAP < 0) begin : lead
                always_ff @(posedge clk) begin
                    group_re[p][d] <= SUM_WIDTH'(product_re[0][FIRST_TAP]);
                    group_im[p][d] <= SUM_WIDTH'(product_im[0][FIRST_TAP]);
                end
            end else if (FIRST_TAP >= TAPS) begin : tail
                always_ff @(posedge clk) begin
                    group_re[p][d] <= SUM_WIDTH'(product_re[1][SECOND_TAP]);
                    group_im[p][d] <= SUM_WIDTH'(product_im[1][SECOND_TAP]);
                end
            end else begin : pair
                always_ff @(posedge clk) begin
                    group_re[p][d] <= SUM_WIDTH'(product_re[0][FIRST_TAP]) + SUM_WIDTH'(product_re[1][SECOND_TAP]);
                    group_im[p][d] <= SUM_WIDTH'(product_im[0][FIRST_TAP]) + SUM_WIDTH'(product_im[1][SECOND_TAP]);
                end
            end

            // Pass the group down the chain
            if (d == LAST && d > 0) begin : end_link
                always_ff @(posedge clk) begin
                    chain_re[p][d-1] <= group_re[p][d];
                    chain_im[p][d-1] <= group_im[p][d];
                end
            end else if (d > 0) begin : link
                always_ff @(posedge clk) begin
                    chain_re[p][d-1] <= group_re[p][d] + chain_re[p][d];
                    chain_im[p][d-1] <= group_im[p][d] + chain_im[p][d];
                end
            end
        end

        // Close the sum of the phase
        if (LAST > 0) begin : close
            always_ff @(posedge clk) begin
                sum_re[p] <= group_re[p][0] + chain_re[p][0];
                sum_im[p] <= group_im[p][0] + chain_im[p][0];
            end
        end else begin : close_single
            always_ff @(posedge clk) begin
                sum_re[p] <= group_re[p][0];
                sum_im[p] <= group_im[p][0];
            end
        end
    end

    // Edge 9: round and saturate
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            result_i[p] <= round_saturate(sum_re[p]);
            result_q[p] <= round_saturate(sum_im[p]);
        end
    end

    // Edge 10: drive the DAC port
    // The output stays at zero until the first sample taken after reset
    // arrives, and then runs every cycle, invalid input cycles included.
    always_ff @(posedge clk) begin
        if (rst) begin
            dac_valid       <= 1'b0;
            dac_data        <= '0;
            pulse_start_out <= 1'b0;
        end else begin
            dac_valid       <= fill_pipe[LATENCY-1];
            dac_data        <= fill_pipe[LATENCY-1] ? {result_q[1], result_i[1], result_q[0], result_i[0]} : '0;
            pulse_start_out <= boundary_pipe[LATENCY-2];
        end
    end

endmodule
