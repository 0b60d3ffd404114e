// NLMS trainer

module trainer #(
    parameter int TAPS = 3
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic [10:0]  cfg_delay,
    input  logic [10:0]  cfg_n0,
    input  logic [10:0]  cfg_n1,
    input  logic [2:0]   cfg_shift,
    input  logic [23:0]  cfg_eps,

    input  logic         start,
    input  logic         start_commit,
    input  logic [5:0]   start_profile,
    input  logic [3:0]   start_passes,
    output logic         busy,
    output logic         done,
    output logic         saturated,
    output logic [1:0]   peak0,
    output logic [1:0]   peak1,
    output logic [3:0]   passes_done,
    output logic [31:0]  error_power,
    output logic [255:0] coef,
    output logic         train_done_pulse,

    output logic         ref_rd_en,
    output logic [10:0]  ref_rd_index,
    input  logic [31:0]  ref_rd_data,
    output logic         cap_rd_en,
    output logic [10:0]  cap_rd_index,
    input  logic [31:0]  cap_rd_data,

    output logic         trn_commit_valid,
    output logic [5:0]   trn_commit_profile,
    output logic [255:0] trn_commit_data,
    input  logic         trn_commit_done
);

    localparam int          PERIOD   = TAPS + 7;
    localparam logic [3:0]  LAST     = 4'(PERIOD - 1);
    localparam logic [1:0]  HISTORY  = 2'(TAPS - 1);
    localparam logic [32:0] ROUNDING = 33'd1024;
    localparam int          TAP_BITS = $clog2(TAPS);
    localparam int          ROW_BITS = $clog2(TAPS + 1);

    typedef enum logic [1:0] {
        IDLE,
        RUN,
        FINALIZE,
        COMMIT
    } state_t;

    state_t      state;
    logic        running;
    logic        clear;
    logic        commit_requested;
    logic [3:0]  passes;
    logic [3:0]  phase;
    logic        period_end;

    // Fetch stage item
    logic        fetch_valid;
    logic [3:0]  fetch_pass;
    logic [10:0] fetch_index;
    logic [11:0] fetch_sample;
    logic [1:0]  fetch_history;
    logic        fetch_is_sample;
    logic        fetch_last_in_pass;
    logic        fetch_last_in_run;
    logic [10:0] first_index;
    logic [11:0] first_sample;

    // Filter and update stage items
    logic        filter_sample;
    logic        filter_phase;
    logic        filter_last_in_pass;
    logic        filter_last_in_run;
    logic        update_sample;
    logic        update_phase;
    logic        update_last_in_pass;
    logic        update_last_in_run;

    // Stored samples
    logic [1:0]         capture_pending;
    logic [1:0]         reference_pending;
    logic signed [11:0] incoming_re;
    logic signed [11:0] incoming_im;
    logic signed [24:0] incoming_square_re;
    logic signed [24:0] incoming_square_im;
    logic [23:0]        incoming_power;
    logic signed [13:0] reference_re;
    logic signed [13:0] reference_im;

    // Regressor, sample powers and their sum
    logic               regressor_clock;
    logic signed [11:0] regressor_re [TAPS+1];
    logic signed [11:0] regressor_im [TAPS+1];
    logic signed [11:0] row_re [2**ROW_BITS];
    logic signed [11:0] row_im [2**ROW_BITS];
    logic [23:0]        sample_power [TAPS];
    logic [25:0]        power;

    logic [15:0]        reciprocal;
    logic [4:0]         step_shift;
    logic               power_zero;

    // Weights
    logic               weight_clock [2][TAPS];
    logic signed [27:0] weight_re [2][2**TAP_BITS];
    logic signed [27:0] weight_im [2][2**TAP_BITS];
    logic               weight_read_phase;
    logic [TAP_BITS-1:0] weight_read_tap;
    logic signed [27:0] weight_read_re;
    logic signed [27:0] weight_read_im;

    // Filter
    logic               filter_issue;
    logic signed [17:0] filter_weight_re;
    logic signed [17:0] filter_weight_im;
    logic signed [11:0] filter_input_re;
    logic signed [11:0] filter_input_im;
    logic signed [30:0] filter_product_re;
    logic signed [30:0] filter_product_im;
    logic signed [32:0] accumulator_re;
    logic signed [32:0] accumulator_im;

    // Error and gain
    logic signed [17:0] error_re;
    logic signed [17:0] error_im;
    logic signed [34:0] gain_product_re;
    logic signed [34:0] gain_product_im;
    logic signed [19:0] gain_re;
    logic signed [19:0] gain_im;

    // Update
    logic               update_issue;
    logic signed [11:0] update_input_re;
    logic signed [11:0] update_input_im;
    logic [3:0]         update_valid;
    logic [1:0]         update_tap [4];
    logic signed [32:0] update_product_re;
    logic signed [32:0] update_product_im;
    logic signed [27:0] updated_re;
    logic signed [27:0] updated_im;

    // Error power
    logic signed [17:0] square_operand;
    logic signed [35:0] square;
    logic [35:0]        first_square;
    logic               square_clock;
    logic [19:0]        error_increment;
    logic [31:0]        error_sum;
    logic [32:0]        error_total;
    logic [31:0]        error_next;

    // Final coefficients
    logic               finalize_active;
    logic               finalize_phase;
    logic [1:0]         finalize_tap;
    logic               finalize_last;
    logic               stage_valid;
    logic               stage_phase;
    logic [1:0]         stage_tap;
    logic               stage_last;
    logic signed [15:0] stage_re;
    logic signed [15:0] stage_im;
    logic [16:0]        rounded_re;
    logic [16:0]        rounded_im;
    logic [16:0]        stage_magnitude;
    logic [16:0]        peak_magnitude [2];
    logic [31:0]        coefficient [2][TAPS];

    // Saturate to a signed width
    function automatic logic signed [17:0] saturate18(input logic signed [22:0] value);
        if (value > 23'sd131071) begin
            return 18'sd131071;
        end
        if (value < -23'sd131072) begin
            return -18'sd131072;
        end
        return value[17:0];
    endfunction

    function automatic logic signed [19:0] saturate20(input logic signed [34:0] value);
        if (value > 35'sd524287) begin
            return 20'sd524287;
        end
        if (value < -35'sd524288) begin
            return -20'sd524288;
        end
        return value[19:0];
    endfunction

    function automatic logic signed [27:0] saturate28(input logic signed [30:0] value);
        if (value > 31'sd134217727) begin
            return 28'sd134217727;
        end
        if (value < -31'sd134217728) begin
            return -28'sd134217728;
        end
        return value[27:0];
    endfunction

    // Round a weight to a coefficient
    function automatic logic [16:0] round_weight(input logic signed [27:0] value);
        logic signed [18:0] shifted;
        shifted = 19'((29'(value) + 29'sd512) >>> 10);
        if (shifted > 19'sd32767) begin
            return {1'b1, 16'h7fff};
        end
        if (shifted < -19'sd32768) begin
            return {1'b1, 16'h8000};
        end
        return {1'b0, shifted[15:0]};
    endfunction

    function automatic logic [15:0] magnitude(input logic signed [15:0] value);
        return value[15] ? 16'(-value) : 16'(value);
    endfunction

    // Run control
    assign running    = (state == RUN);
    assign clear      = (state == IDLE) && start;
    assign period_end = running && (phase == LAST);

    always_ff @(posedge clk) begin
        if (rst) begin
            state            <= IDLE;
            busy             <= 1'b0;
            done             <= 1'b0;
            train_done_pulse <= 1'b0;
            trn_commit_valid <= 1'b0;
        end else begin
            train_done_pulse <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= RUN;
                        busy  <= 1'b1;
                        done  <= 1'b0;
                    end
                end
                RUN: begin
                    if (period_end && update_last_in_run) begin
                        state <= FINALIZE;
                    end
                end
                FINALIZE: begin
                    if (stage_valid && stage_last) begin
                        if (commit_requested) begin
                            state            <= COMMIT;
                            trn_commit_valid <= 1'b1;
                        end else begin
                            state            <= IDLE;
                            busy             <= 1'b0;
                            done             <= 1'b1;
                            train_done_pulse <= 1'b1;
                        end
                    end
                end
                COMMIT: begin
                    if (trn_commit_done) begin
                        state            <= IDLE;
                        busy             <= 1'b0;
                        done             <= 1'b1;
                        train_done_pulse <= 1'b1;
                        trn_commit_valid <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hold the start options
    always_ff @(posedge clk) begin
        if (rst) begin
            commit_requested   <= 1'b0;
            passes             <= 4'd0;
            trn_commit_profile <= 6'd0;
        end else if (clear) begin
            commit_requested   <= start_commit;
            passes             <= start_passes;
            trn_commit_profile <= start_profile;
        end
    end

    // Count the cycles of each sample period
    always_ff @(posedge clk) begin
        if (rst || !running || period_end) begin
            phase <= 4'd0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    // Step through the items of each pass
    // Every pass begins with TAPS - 1 history items that only fill the
    // regressor, so the previous pass's last update is written before the
    // first filter of the new pass reads the weights.
    assign first_index        = cfg_n0 + cfg_delay - 11'(HISTORY);
    assign first_sample       = {1'b0, cfg_n0} - 12'(HISTORY);
    assign fetch_is_sample    = (fetch_history == 2'd0);
    assign fetch_last_in_pass = fetch_is_sample && (fetch_sample[10:0] == cfg_n1);
    assign fetch_last_in_run  = fetch_last_in_pass && (fetch_pass == passes - 4'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else if (clear) begin
            fetch_valid <= 1'b1;
        end else if (period_end && fetch_last_in_run) begin
            fetch_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_index   <= 11'd0;
            fetch_sample  <= 12'd0;
            fetch_history <= 2'd0;
        end else if (clear || (period_end && fetch_last_in_pass)) begin
            fetch_index   <= first_index;
            fetch_sample  <= first_sample;
            fetch_history <= HISTORY;
        end else if (period_end) begin
            fetch_index  <= fetch_index + 11'd1;
            fetch_sample <= fetch_sample + 12'd1;
            if (!fetch_is_sample) begin
                fetch_history <= fetch_history - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            fetch_pass <= 4'd0;
        end else if (period_end && fetch_last_in_pass) begin
            fetch_pass <= fetch_pass + 4'd1;
        end
    end

    // Move the items down the loop
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            filter_sample       <= 1'b0;
            filter_last_in_pass <= 1'b0;
            filter_last_in_run  <= 1'b0;
            update_sample       <= 1'b0;
            update_last_in_pass <= 1'b0;
            update_last_in_run  <= 1'b0;
        end else if (period_end) begin
            filter_sample       <= fetch_valid && fetch_is_sample;
            filter_last_in_pass <= fetch_valid && fetch_last_in_pass;
            filter_last_in_run  <= fetch_valid && fetch_last_in_run;
            update_sample       <= filter_sample;
            update_last_in_pass <= filter_last_in_pass;
            update_last_in_run  <= filter_last_in_run;
        end
    end

    always_ff @(posedge clk) begin
        if (period_end) begin
            filter_phase <= fetch_sample[0];
            update_phase <= filter_phase;
        end
    end

    // Request the stored samples
    // The reference read goes out late in the fetch period, so its data lands
    // at the last phase, after the error stage of the sample now in the
    // filter has used the last one.
    always_ff @(posedge clk) begin
        if (rst) begin
            cap_rd_en <= 1'b0;
            ref_rd_en <= 1'b0;
        end else begin
            cap_rd_en <= running && fetch_valid && (phase == 4'd0);
            ref_rd_en <= running && fetch_valid && fetch_is_sample && (phase == 4'(TAPS + 3));
        end
    end

    assign cap_rd_index = fetch_index;
    assign ref_rd_index = fetch_sample[10:0];

    // Take the samples as they land
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_pending   <= 2'd0;
            reference_pending <= 2'd0;
        end else begin
            capture_pending   <= {capture_pending[0], cap_rd_en};
            reference_pending <= {reference_pending[0], ref_rd_en};
        end
    end

    always_ff @(posedge clk) begin
        if (capture_pending[1]) begin
            incoming_re <= cap_rd_data[11:0];
            incoming_im <= cap_rd_data[27:16];
        end
    end

    // Square the new capture sample
    assign incoming_square_re = incoming_re * incoming_re;
    assign incoming_square_im = incoming_im * incoming_im;

    always_ff @(posedge clk) begin
        incoming_power <= 24'(incoming_square_re + incoming_square_im);
    end

    always_ff @(posedge clk) begin
        if (reference_pending[1]) begin
            reference_re <= ref_rd_data[13:0];
            reference_im <= ref_rd_data[29:16];
        end
    end

    // Shift the regressor once per period
    clock_gate regressor_gate (
        .clk     (clk),
        .enable  (clear || period_end),
        .scan_en (scan_en),
        .gclk    (regressor_clock)
    );

    always_ff @(posedge regressor_clock) begin
        regressor_re[0] <= incoming_re;
        regressor_im[0] <= incoming_im;
        for (int k = 1; k <= TAPS; k++) begin
            regressor_re[k] <= regressor_re[k-1];
            regressor_im[k] <= regressor_im[k-1];
        end
    end

    // Tie off the spare rows of the read mux
    for (genvar k = 0; k < 2**ROW_BITS; k++) begin : rows
        if (k <= TAPS) begin : used
            assign row_re[k] = regressor_re[k];
            assign row_im[k] = regressor_im[k];
        end else begin : spare
            assign row_re[k] = 12'sd0;
            assign row_im[k] = 12'sd0;
        end
    end

    // Slide the regressor power
    always_ff @(posedge regressor_clock) begin
        if (clear) begin
            power <= 26'd0;
            for (int k = 0; k < TAPS; k++) begin
                sample_power[k] <= 24'd0;
            end
        end else begin
            power           <= power + 26'(incoming_power) - 26'(sample_power[TAPS-1]);
            sample_power[0] <= incoming_power;
            for (int k = 1; k < TAPS; k++) begin
                sample_power[k] <= sample_power[k-1];
            end
        end
    end

    // Prepare the step ahead of the loop
    trainer_reciprocal step_reciprocal (
        .clk        (clk),
        .power      (power),
        .eps        (cfg_eps),
        .step       (cfg_shift),
        .reciprocal (reciprocal),
        .shift      (step_shift),
        .zero       (power_zero)
    );

    // Issue one filter tap per cycle
    // The loop closes here. Sample n reads tap k at phase k, and sample n - 2
    // wrote it at phase k + 6 of the period before, TAPS + 1 cycles earlier.
    assign filter_issue = running && filter_sample && (phase < 4'(TAPS));

    always_ff @(posedge clk) begin
        if (filter_issue) begin
            filter_weight_re <= weight_re[filter_phase][TAP_BITS'(phase)][27:10];
            filter_weight_im <= weight_im[filter_phase][TAP_BITS'(phase)][27:10];
            filter_input_re  <= row_re[ROW_BITS'(phase)];
            filter_input_im  <= row_im[ROW_BITS'(phase)];
        end
    end

    trainer_complex_multiplier #(
        .A_WIDTH   (18),
        .B_WIDTH   (12),
        .CONJUGATE (1'b0)
    ) filter_multiplier (
        .clk        (clk),
        .a_re       (filter_weight_re),
        .a_im       (filter_weight_im),
        .b_re       (filter_input_re),
        .b_im       (filter_input_im),
        .product_re (filter_product_re),
        .product_im (filter_product_im)
    );

    // Accumulate the filter output
    // The first tap loads the rounding constant with its product, so the
    // error stage only drops the low bits.
    always_ff @(posedge clk) begin
        if (filter_sample && (phase >= 4'd4) && (phase < 4'(TAPS + 4))) begin
            if (phase == 4'd4) begin
                accumulator_re <= ROUNDING + 33'(filter_product_re);
                accumulator_im <= ROUNDING + 33'(filter_product_im);
            end else begin
                accumulator_re <= accumulator_re + 33'(filter_product_re);
                accumulator_im <= accumulator_im + 33'(filter_product_im);
            end
        end
    end

    // Form the error
    always_ff @(posedge clk) begin
        if (filter_sample && (phase == 4'(TAPS + 4))) begin
            error_re <= saturate18(23'(reference_re) * 23'sd8 - 23'(accumulator_re >>> 11));
            error_im <= saturate18(23'(reference_im) * 23'sd8 - 23'(accumulator_im >>> 11));
        end
    end

    // Scale the error by the reciprocal
    trainer_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (17)
    ) gain_multiplier_re (
        .clk     (clk),
        .a       (error_re),
        .b       ({1'b0, reciprocal}),
        .product (gain_product_re)
    );

    trainer_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (17)
    ) gain_multiplier_im (
        .clk     (clk),
        .a       (error_im),
        .b       ({1'b0, reciprocal}),
        .product (gain_product_im)
    );

    // Shift and saturate the gain
    // The gain lands at phase 1 of the update period. The shift and the zero
    // flag still hold the power of sample n there, since the next sample's
    // power reaches them through three registers after the period's end.
    // A zero regressor power with zero eps leaves the gain at zero, which
    // leaves every weight unchanged as a skipped update would.
    always_ff @(posedge clk) begin
        if (update_sample && (phase == 4'd1)) begin
            if (power_zero) begin
                gain_re <= 20'sd0;
                gain_im <= 20'sd0;
            end else begin
                gain_re <= saturate20(gain_product_re >>> step_shift);
                gain_im <= saturate20(gain_product_im >>> step_shift);
            end
        end
    end

    // Issue one update tap per cycle
    // Sample n is updated during the period of sample n + 1, whose
    // regressor holds u_k of sample n one place further down. Tap k is issued
    // at phase k + 2, once the gain has landed, and written at phase k + 6.
    assign update_issue = running && update_sample && (phase >= 4'd2) && (phase < 4'(TAPS + 2));

    always_ff @(posedge clk) begin
        if (update_issue) begin
            update_input_re <= row_re[ROW_BITS'(phase - 4'd1)];
            update_input_im <= row_im[ROW_BITS'(phase - 4'd1)];
        end
    end

    // Track the taps in flight
    always_ff @(posedge clk) begin
        if (rst) begin
            update_valid <= 4'd0;
        end else begin
            update_valid <= {update_valid[2:0], update_issue};
        end
    end

    always_ff @(posedge clk) begin
        update_tap[0] <= 2'(phase - 4'd2);
        update_tap[1] <= update_tap[0];
        update_tap[2] <= update_tap[1];
        update_tap[3] <= update_tap[2];
    end

    trainer_complex_multiplier #(
        .A_WIDTH   (20),
        .B_WIDTH   (12),
        .CONJUGATE (1'b1)
    ) update_multiplier (
        .clk        (clk),
        .a_re       (gain_re),
        .a_im       (gain_im),
        .b_re       (update_input_re),
        .b_im       (update_input_im),
        .product_re (update_product_re),
        .product_im (update_product_im)
    );

    // Read the weight to update or round
    assign weight_read_phase = running ? update_phase : finalize_phase;
    assign weight_read_tap   = TAP_BITS'(running ? update_tap[3] : finalize_tap);
    assign weight_read_re    = weight_re[weight_read_phase][weight_read_tap];
    assign weight_read_im    = weight_im[weight_read_phase][weight_read_tap];

    // Accumulate into the weight in one cycle
    assign updated_re = saturate28(31'(weight_read_re) + 31'(update_product_re >>> 3));
    assign updated_im = saturate28(31'(weight_read_im) + 31'(update_product_im >>> 3));

    // Clock each weight only on its own write
    for (genvar p = 0; p < 2; p++) begin : phases
        for (genvar k = 0; k < TAPS; k++) begin : taps
            logic               write;
            logic signed [27:0] value_re;
            logic signed [27:0] value_im;

            assign write = running && update_valid[3] && (update_phase == 1'(p))
                           && (update_tap[3] == 2'(k));

            clock_gate weight_gate (
                .clk     (clk),
                .enable  (clear || write),
                .scan_en (scan_en),
                .gclk    (weight_clock[p][k])
            );

            always_ff @(posedge weight_clock[p][k]) begin
                if (clear) begin
                    value_re <= 28'sd0;
                    value_im <= 28'sd0;
                end else begin
                    value_re <= updated_re;
                    value_im <= updated_im;
                end
            end

            assign weight_re[p][k] = value_re;
            assign weight_im[p][k] = value_im;
        end

        // Tie off the spare entries of the read mux
        for (genvar k = TAPS; k < 2**TAP_BITS; k++) begin : spares
            assign weight_re[p][k] = 28'sd0;
            assign weight_im[p][k] = 28'sd0;
        end
    end

    // Square the error, real part first
    // The operand is registered, so that its select does not sit ahead of
    // both multiplier inputs.
    always_ff @(posedge clk) begin
        square_operand <= (phase == 4'(TAPS + 5)) ? error_re : error_im;
    end

    trainer_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (18)
    ) square_multiplier (
        .clk     (clk),
        .a       (square_operand),
        .b       (square_operand),
        .product (square)
    );

    // Keep the real part's square
    // Both squares of sample n land in its update period, at phases 2 and 3.
    clock_gate square_gate (
        .clk     (clk),
        .enable  (update_sample && (phase == 4'd2)),
        .scan_en (scan_en),
        .gclk    (square_clock)
    );

    always_ff @(posedge square_clock) begin
        first_square <= square;
    end

    // Sum the error power of each pass
    // The pass ends at the last phase of its last update period, after the
    // last weight write at phase TAPS + 5.
    always_ff @(posedge clk) begin
        if (update_sample && (phase == 4'd3)) begin
            error_increment <= 20'((first_square + 36'(square)) >> 16);
        end
    end

    assign error_total = 33'(error_sum) + 33'(error_increment);
    assign error_next  = error_total[32] ? 32'hffff_ffff : error_total[31:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            error_sum   <= 32'd0;
            error_power <= 32'd0;
            passes_done <= 4'd0;
        end else if (clear) begin
            error_sum   <= 32'd0;
            passes_done <= 4'd0;
        end else if (update_sample && (phase == LAST)) begin
            if (update_last_in_pass) begin
                error_sum   <= 32'd0;
                error_power <= error_next;
                passes_done <= passes_done + 4'd1;
            end else begin
                error_sum <= error_next;
            end
        end
    end

    // Walk the weights after the last pass
    always_ff @(posedge clk) begin
        if (rst) begin
            finalize_active <= 1'b0;
        end else if (period_end && update_last_in_run) begin
            finalize_active <= 1'b1;
        end else if (finalize_last) begin
            finalize_active <= 1'b0;
        end
    end

    assign finalize_last = finalize_active && finalize_phase && (finalize_tap == 2'(TAPS - 1));

    always_ff @(posedge clk) begin
        if (!finalize_active) begin
            finalize_phase <= 1'b0;
            finalize_tap   <= 2'd0;
        end else if (finalize_tap == 2'(TAPS - 1)) begin
            finalize_phase <= 1'b1;
            finalize_tap   <= 2'd0;
        end else begin
            finalize_tap <= finalize_tap + 2'd1;
        end
    end

    // Round and saturate each weight
    assign rounded_re = round_weight(weight_read_re);
    assign rounded_im = round_weight(weight_read_im);

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_last  <= 1'b0;
        end else begin
            stage_valid <= finalize_active;
            stage_last  <= finalize_last;
        end
    end

    always_ff @(posedge clk) begin
        stage_phase <= finalize_phase;
        stage_tap   <= finalize_tap;
        stage_re    <= rounded_re[15:0];
        stage_im    <= rounded_im[15:0];
    end

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            saturated <= 1'b0;
        end else if (finalize_active && (rounded_re[16] || rounded_im[16])) begin
            saturated <= 1'b1;
        end
    end

    // Keep the coefficients and the peak tap of each phase
    assign stage_magnitude = 17'(magnitude(stage_re)) + 17'(magnitude(stage_im));

    // Clock each coefficient only on its own load
    for (genvar p = 0; p < 2; p++) begin : coefficient_words
        for (genvar k = 0; k < TAPS; k++) begin : taps
            logic        load;
            logic        load_clock;
            logic [31:0] value;

            assign load = rst || (stage_valid && (stage_phase == 1'(p)) && (TAP_BITS'(stage_tap) == TAP_BITS'(k)));

            clock_gate coefficient_gate (
                .clk     (clk),
                .enable  (load),
                .scan_en (scan_en),
                .gclk    (load_clock)
            );

            always_ff @(posedge load_clock) begin
                if (rst) begin
                    value <= 32'd0;
                end else begin
                    value <= {stage_im, stage_re};
                end
            end

            assign coefficient[p][k] = value;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            peak0             <= 2'd0;
            peak1             <= 2'd0;
            peak_magnitude[0] <= 17'd0;
            peak_magnitude[1] <= 17'd0;
        end else if (stage_valid && ((stage_tap == 2'd0) || (stage_magnitude > peak_magnitude[stage_phase]))) begin
            peak_magnitude[stage_phase] <= stage_magnitude;
            if (stage_phase) begin
                peak1 <= stage_tap;
            end else begin
                peak0 <= stage_tap;
            end
        end
    end

    // Lay out the coefficients as a profile word
    always_comb begin
        coef = 256'd0;
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < TAPS; k++) begin
                coef[32*(4*p+k) +: 32] = coefficient[p][k];
            end
        end
    end

    assign trn_commit_data = coef;

endmodule
