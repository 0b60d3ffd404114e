// Host register file

module regs #(
    parameter int TAPS = 3
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         request,
    input  logic [15:2]  request_address,
    input  logic         request_write,
    input  logic [31:0]  request_wdata,
    output logic         acknowledge,
    output logic [31:0]  response_data,
    output logic         response_error,
    output logic         irq_level,

    input  logic [3:0]   lane_ready,
    input  logic [3:0]   lane_in_reset,
    input  logic         aligned,
    input  logic         align_error,

    output logic         host_cmd_valid,
    output logic         host_cmd_store,
    output logic [5:0]   host_cmd_profile,
    output logic [255:0] host_stage_wdata,
    input  logic         host_cmd_pending,
    input  logic         host_cmd_done,
    input  logic         host_load_valid,
    input  logic [255:0] host_load_data,

    output logic         record_arm,
    output logic         record_abort,
    input  logic         record_armed,
    input  logic         record_running,
    input  logic         record_done,
    input  logic         record_error,
    input  logic         record_aborted,
    input  logic         record_done_pulse,
    input  logic         record_error_pulse,
    output logic         host_rd_en,
    output logic         host_rd_block,
    output logic [10:0]  host_rd_index,
    input  logic [31:0]  host_rd_data,

    output logic [10:0]  train_delay,
    output logic [10:0]  train_first,
    output logic [10:0]  train_last,
    output logic [2:0]   train_shift,
    output logic [23:0]  train_eps,
    output logic         train_start,
    output logic         train_commit,
    output logic [5:0]   train_profile,
    output logic [3:0]   train_passes,
    input  logic         train_busy,
    input  logic         train_done,
    input  logic         train_saturated,
    input  logic [1:0]   train_peak0,
    input  logic [1:0]   train_peak1,
    input  logic [3:0]   train_passes_done,
    input  logic [31:0]  train_error_power,
    input  logic [255:0] train_coef,
    input  logic         train_done_pulse
);

    localparam int          MAIN_TAP     = (TAPS - 1) / 2;
    localparam int          READ_LATENCY = 2;
    localparam int          LAST_STEP    = READ_LATENCY + 2;
    localparam logic [31:0] IDENTITY     = 32'h4644_5044;

    logic        request_seen;
    logic [2:0]  step;
    logic        execute;
    logic [15:0] access_address;
    logic        access_write;
    logic [31:0] access_wdata;
    logic [2:0]  word_index;

    logic select_id;
    logic select_config;
    logic select_irq_status;
    logic select_irq_enable;
    logic select_lane_status;
    logic select_align_errors;
    logic select_stage;
    logic select_profile_cmd;
    logic select_record_cmd;
    logic select_record_status;
    logic select_train_delay;
    logic select_train_range;
    logic select_train_step;
    logic select_train_eps;
    logic select_train_cmd;
    logic select_train_status;
    logic select_train_error;
    logic select_train_coef;
    logic select_block;
    logic read_only;
    logic mapped;

    logic profile_busy;
    logic record_busy;
    logic range_legal;
    logic arm_refused;
    logic start_refused;
    logic refused;
    logic accept_write;
    logic block_read;

    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [4:0]  irq_events;
    logic [4:0]  irq_clear;
    logic [15:0] align_errors;
    logic [7:0]  stage_write;
    logic [7:0]  stage_clock;
    logic [31:0] read_mux;
    logic [31:0] read_value;
    logic        access_error;
    logic        block_pending;

    // Synchronize the request
    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // Sequence the access
    // Every access takes the same number of cycles, a block read included,
    // so the host side sees one fixed bound whatever the register.
    always_ff @(posedge clk) begin
        if (rst) begin
            step <= 3'd0;
        end else if (step == 3'd0) begin
            if (request_seen && !acknowledge) begin
                step <= 3'd1;
            end
        end else if (step == 3'(LAST_STEP)) begin
            step <= 3'd0;
        end else begin
            step <= step + 3'd1;
        end
    end

    assign execute = (step == 3'd1);

    // Capture the held payload
    always_ff @(posedge clk) begin
        if (step == 3'd0 && request_seen && !acknowledge) begin
            access_address <= {request_address, 2'b00};
            access_write   <= request_write;
            access_wdata   <= request_wdata;
        end
    end

    // Decode the address
    assign word_index           = access_address[4:2];
    assign select_id            = (access_address == 16'h0000);
    assign select_config        = (access_address == 16'h0004);
    assign select_irq_status    = (access_address == 16'h0008);
    assign select_irq_enable    = (access_address == 16'h000C);
    assign select_lane_status   = (access_address == 16'h0010);
    assign select_align_errors  = (access_address == 16'h0014);
    assign select_stage         = (access_address[15:5] == 11'h002);
    assign select_profile_cmd   = (access_address == 16'h0060);
    assign select_record_cmd    = (access_address == 16'h0080);
    assign select_record_status = (access_address == 16'h0084);
    assign select_train_delay   = (access_address == 16'h00C0);
    assign select_train_range   = (access_address == 16'h00C4);
    assign select_train_step    = (access_address == 16'h00C8);
    assign select_train_eps     = (access_address == 16'h00CC);
    assign select_train_cmd     = (access_address == 16'h00D0);
    assign select_train_status  = (access_address == 16'h00D4);
    assign select_train_error   = (access_address == 16'h00D8);
    assign select_train_coef    = (access_address[15:5] == 11'h007);
    assign select_block         = (access_address[15:13] == 3'b001) || (access_address[15:13] == 3'b010);

    assign read_only = select_id || select_config || select_lane_status || select_align_errors
                    || select_record_status || select_train_status || select_train_error
                    || select_train_coef || select_block;

    assign mapped = read_only || select_irq_status || select_irq_enable || select_stage
                 || select_profile_cmd || select_record_cmd || select_train_delay
                 || select_train_range || select_train_step || select_train_eps || select_train_cmd;

    // Check the access against busy resources
    assign profile_busy = host_cmd_pending || host_cmd_valid;
    assign record_busy  = record_armed || record_running;

    always_ff @(posedge clk) begin
        range_legal <= (train_first <= train_last)
                    && ({1'b0, train_first} + {1'b0, train_delay} >= 12'(TAPS - 1))
                    && ({1'b0, train_last} + {1'b0, train_delay} <= 12'd2047);
    end

    assign arm_refused = access_wdata[0] && (access_wdata[1] || record_busy || train_busy);

    assign start_refused = access_wdata[0]
                        && (!record_done || record_busy || train_busy || !range_legal
                            || access_wdata[19:16] == 4'd0);

    always_comb begin
        refused = !mapped;
        if (access_write && read_only) begin
            refused = 1'b1;
        end
        if ((select_stage || (select_profile_cmd && access_write)) && profile_busy) begin
            refused = 1'b1;
        end
        if (select_record_cmd && access_write && arm_refused) begin
            refused = 1'b1;
        end
        if ((select_train_delay || select_train_range || select_train_step || select_train_eps)
            && access_write && train_busy) begin
            refused = 1'b1;
        end
        if (select_train_cmd && access_write && start_refused) begin
            refused = 1'b1;
        end
        if (select_train_coef && train_busy) begin
            refused = 1'b1;
        end
        if (select_block && (record_busy || train_busy)) begin
            refused = 1'b1;
        end
    end

    assign accept_write = execute && access_write && !refused;
    assign block_read   = execute && !access_write && select_block && !refused;

    // Collect interrupt events
    // An event in the same cycle as a clearing write wins, so no event is lost.
    assign irq_events = {align_error, host_cmd_done, train_done_pulse, record_error_pulse, record_done_pulse};
    assign irq_clear  = (accept_write && select_irq_status) ? access_wdata[4:0] : 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            irq_level  <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            if (accept_write && select_irq_enable) begin
                irq_enable <= access_wdata[4:0];
            end
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // Count alignment errors
    always_ff @(posedge clk) begin
        if (rst) begin
            align_errors <= 16'd0;
        end else if (align_error && align_errors != 16'hFFFF) begin
            align_errors <= align_errors + 16'd1;
        end
    end

    // Load the staging words
    for (genvar j = 0; j < 8; j++) begin : g_stage
        assign stage_write[j] = accept_write && select_stage && (word_index == 3'(j));

        clock_gate u_stage_gate (
            .clk     (clk),
            .enable  (rst || host_load_valid || stage_write[j]),
            .scan_en (scan_en),
            .gclk    (stage_clock[j])
        );

        logic [31:0] word;

        always_ff @(posedge stage_clock[j]) begin
            if (rst) begin
                word <= 32'd0;
            end else if (host_load_valid) begin
                word <= host_load_data[32*j +: 32];
            end else begin
                word <= access_wdata;
            end
        end

        assign host_stage_wdata[32*j +: 32] = word;
    end

    // Post profile commands
    always_ff @(posedge clk) begin
        if (rst) begin
            host_cmd_valid   <= 1'b0;
            host_cmd_store   <= 1'b0;
            host_cmd_profile <= 6'd0;
        end else begin
            host_cmd_valid <= accept_write && select_profile_cmd;
            if (accept_write && select_profile_cmd) begin
                host_cmd_store   <= access_wdata[8];
                host_cmd_profile <= access_wdata[5:0];
            end
        end
    end

    // Issue recorder commands
    always_ff @(posedge clk) begin
        if (rst) begin
            record_arm   <= 1'b0;
            record_abort <= 1'b0;
        end else begin
            record_arm   <= accept_write && select_record_cmd && access_wdata[0];
            record_abort <= accept_write && select_record_cmd && access_wdata[1] && record_busy;
        end
    end

    // Hold the trainer setup
    always_ff @(posedge clk) begin
        if (rst) begin
            train_delay <= 11'd0;
            train_first <= 11'd0;
            train_last  <= 11'd0;
            train_shift <= 3'd0;
            train_eps   <= 24'd0;
        end else if (accept_write) begin
            if (select_train_delay) begin
                train_delay <= access_wdata[10:0];
            end
            if (select_train_range) begin
                train_first <= access_wdata[10:0];
                train_last  <= access_wdata[26:16];
            end
            if (select_train_step) begin
                train_shift <= access_wdata[2:0];
            end
            if (select_train_eps) begin
                train_eps <= access_wdata[23:0];
            end
        end
    end

    // Start the trainer
    always_ff @(posedge clk) begin
        if (rst) begin
            train_start   <= 1'b0;
            train_commit  <= 1'b0;
            train_profile <= 6'd0;
            train_passes  <= 4'd0;
        end else begin
            train_start <= accept_write && select_train_cmd && access_wdata[0];
            if (accept_write && select_train_cmd && access_wdata[0]) begin
                train_commit  <= access_wdata[1];
                train_profile <= access_wdata[13:8];
                train_passes  <= access_wdata[19:16];
            end
        end
    end

    // Request a block sample
    always_ff @(posedge clk) begin
        if (rst) begin
            host_rd_en    <= 1'b0;
            host_rd_block <= 1'b0;
            host_rd_index <= 11'd0;
        end else begin
            host_rd_en <= block_read;
            if (block_read) begin
                host_rd_block <= access_address[14];
                host_rd_index <= access_address[12:2];
            end
        end
    end

    // Select the read data
    always_comb begin
        read_mux = 32'd0;
        if (select_id) begin
            read_mux = IDENTITY;
        end
        if (select_config) begin
            read_mux = {26'd0, 2'(MAIN_TAP), 1'b0, 3'(TAPS)};
        end
        if (select_irq_status) begin
            read_mux = {27'd0, irq_status};
        end
        if (select_irq_enable) begin
            read_mux = {27'd0, irq_enable};
        end
        if (select_lane_status) begin
            read_mux = {20'd0, lane_in_reset, 3'd0, aligned, lane_ready};
        end
        if (select_align_errors) begin
            read_mux = {16'd0, align_errors};
        end
        if (select_stage) begin
            read_mux = host_stage_wdata[32*word_index +: 32];
        end
        if (select_profile_cmd) begin
            read_mux = {profile_busy, 22'd0, host_cmd_store, 2'd0, host_cmd_profile};
        end
        if (select_record_status) begin
            read_mux = {27'd0, record_aborted, record_error, record_done, record_running, record_armed};
        end
        if (select_train_delay) begin
            read_mux = {21'd0, train_delay};
        end
        if (select_train_range) begin
            read_mux = {5'd0, train_last, 5'd0, train_first};
        end
        if (select_train_step) begin
            read_mux = {29'd0, train_shift};
        end
        if (select_train_eps) begin
            read_mux = {8'd0, train_eps};
        end
        if (select_train_status) begin
            read_mux = {12'd0, train_passes_done, 4'd0, train_peak1, train_peak0, 5'd0,
                        train_saturated, train_done, train_busy};
        end
        if (select_train_error) begin
            read_mux = train_error_power;
        end
        if (select_train_coef) begin
            read_mux = train_coef[32*word_index +: 32];
        end
    end

    // Register the outcome
    always_ff @(posedge clk) begin
        if (execute) begin
            read_value    <= read_mux;
            access_error  <= refused;
            block_pending <= block_read;
        end
    end

    // Answer the handshake
    // The answer registers have no reset and load only when the acknowledge
    // rises, so a core reset never changes what the slave is sampling. While
    // the core is in reset every request is answered at once with an error.
    always_ff @(posedge clk) begin
        if (rst) begin
            if (request_seen && !acknowledge) begin
                acknowledge    <= 1'b1;
                response_error <= 1'b1;
                response_data  <= 32'd0;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end else if (step == 3'(LAST_STEP)) begin
            if (request_seen) begin
                acknowledge    <= 1'b1;
                response_error <= access_error;
                response_data  <= block_pending ? host_rd_data : read_value;
            end
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

endmodule
