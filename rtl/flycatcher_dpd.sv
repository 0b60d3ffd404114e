// Flycatcher-DPD top level

module flycatcher_dpd #(
    parameter int TAPS = 4
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        seq_valid,
    input  logic [5:0]  seq_profile,
    input  logic [47:0] seq_data,
    output logic        dac_valid,
    output logic [55:0] dac_data,

    input  logic        rx_clk0,
    input  logic        rx_clk1,
    input  logic        rx_clk2,
    input  logic        rx_clk3,
    input  logic        rx_rst_n0,
    input  logic        rx_rst_n1,
    input  logic        rx_rst_n2,
    input  logic        rx_rst_n3,
    input  logic [31:0] rx_data0,
    input  logic [31:0] rx_data1,
    input  logic [31:0] rx_data2,
    input  logic [31:0] rx_data3,

    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int SCAN_CHAINS = 8;

    logic        core_rst;
    logic        host_rst;
    logic        host_rst_early;
    logic        host_rst_middle;
    logic [3:0]  rx_clk;
    logic [3:0]  rx_rst_n;
    logic [3:0]  rx_rst;
    logic [31:0] rx_data [4];

    logic [3:0]       lane_ready;
    logic [3:0]       lane_flushed;
    logic [3:0]       lane_backlog;
    logic [3:0]       lane_in_reset;
    logic [3:0]       head_valid;
    logic [3:0][31:0] head_word;
    logic [3:0]       lane_pop;
    logic [3:0]       lane_flush;
    logic        group_valid;
    logic [95:0] group_data;
    logic        aligned;
    logic        align_error;

    logic         prof_rd_req;
    logic [5:0]   prof_rd_addr;
    logic [255:0] prof_rd_data;
    logic         pulse_start;

    logic         host_cmd_valid;
    logic         host_cmd_store;
    logic [5:0]   host_cmd_profile;
    logic [255:0] host_stage_wdata;
    logic         host_cmd_pending;
    logic         host_cmd_done;
    logic         host_load_valid;
    logic [255:0] host_load_data;

    logic         trn_commit_valid;
    logic [5:0]   trn_commit_profile;
    logic [255:0] trn_commit_data;
    logic         trn_commit_done;

    logic         record_arm;
    logic         record_abort;
    logic         record_armed;
    logic         record_running;
    logic         record_done;
    logic         record_error;
    logic         record_aborted;
    logic         record_done_pulse;
    logic         record_error_pulse;
    logic         ref_rd_en;
    logic [10:0]  ref_rd_index;
    logic [31:0]  ref_rd_data;
    logic         cap_rd_en;
    logic [10:0]  cap_rd_index;
    logic [31:0]  cap_rd_data;
    logic         host_rd_en;
    logic         host_rd_block;
    logic [10:0]  host_rd_index;
    logic [31:0]  host_rd_data;

    logic [10:0]  train_delay;
    logic [10:0]  train_first;
    logic [10:0]  train_last;
    logic [2:0]   train_shift;
    logic [23:0]  train_eps;
    logic         train_start;
    logic         train_commit;
    logic [5:0]   train_profile;
    logic [3:0]   train_passes;
    logic         train_busy;
    logic         train_done;
    logic         train_saturated;
    logic [1:0]   train_peak0;
    logic [1:0]   train_peak1;
    logic [3:0]   train_passes_done;
    logic [31:0]  train_error_power;
    logic [255:0] train_coef;
    logic         train_done_pulse;

    logic         request;
    logic [15:2]  request_address;
    logic         request_write;
    logic [31:0]  request_wdata;
    logic         acknowledge;
    logic [31:0]  response_data;
    logic         response_error;
    logic         irq_level;

    // Synchronize the core and fabric resets
    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n_in   (core_rst_n),
        .scan_mode  (scan_mode),
        .rst        (core_rst),
        .rst_early  (),
        .rst_middle ()
    );

    reset_sync u_host_reset (
        .clk        (hclk),
        .rst_n_in   (hresetn),
        .scan_mode  (scan_mode),
        .rst        (host_rst),
        .rst_early  (host_rst_early),
        .rst_middle (host_rst_middle)
    );

    // Gather the lane ports
    assign rx_clk     = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign rx_rst_n   = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
    assign rx_data[0] = rx_data0;
    assign rx_data[1] = rx_data1;
    assign rx_data[2] = rx_data2;
    assign rx_data[3] = rx_data3;

    // Build the four lane paths
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic        write_enable;
        logic [4:0]  write_address;
        logic [31:0] write_data;
        logic        read_enable;
        logic        read_clk;
        logic [4:0]  read_address;
        logic [31:0] read_data;
        logic [5:0]  write_gray;
        logic [5:0]  read_gray;
        logic        overflow;
        logic        write_in_reset;

        // Overflow already clears lane_ready, which is all that deskew and
        // the registers use, so the synchronized flag itself stays open.
        /* verilator lint_off UNUSEDSIGNAL */
        logic        overflow_seen;
        /* verilator lint_on UNUSEDSIGNAL */

        reset_sync u_rx_reset (
            .clk        (rx_clk[k]),
            .rst_n_in   (rx_rst_n[k]),
            .scan_mode  (scan_mode),
            .rst        (rx_rst[k]),
            .rst_early  (),
            .rst_middle ()
        );

        lane_rx u_lane_rx (
            .clk           (rx_clk[k]),
            .rst           (rx_rst[k]),
            .core_rst      (core_rst),
            .rx_data       (rx_data[k]),
            .read_gray     (read_gray),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .write_gray    (write_gray),
            .overflow      (overflow),
            .in_reset      (write_in_reset)
        );

        // Clock the read port only when it reads
        // The write port stays ungated, since a word is written in nearly
        // every lane clock cycle.
        clock_gate u_read_gate (
            .clk     (core_clk),
            .enable  (read_enable),
            .scan_en (scan_en),
            .gclk    (read_clk)
        );

        elastic_buffer u_buffer (
            .wclk  (rx_clk[k]),
            .we    (write_enable),
            .waddr (write_address),
            .wdata (write_data),
            .rclk  (read_clk),
            .re    (read_enable),
            .raddr (read_address),
            .rdata (read_data)
        );

        lane_read u_lane_read (
            .clk           (core_clk),
            .rst           (core_rst),
            .write_gray    (write_gray),
            .overflow      (overflow),
            .in_reset      (write_in_reset),
            .read_gray     (read_gray),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (read_data),
            .pop           (lane_pop[k]),
            .flush         (lane_flush[k]),
            .head_valid    (head_valid[k]),
            .head_word     (head_word[k]),
            .lane_ready    (lane_ready[k]),
            .lane_flushed  (lane_flushed[k]),
            .lane_backlog  (lane_backlog[k]),
            .lane_overflow (overflow_seen),
            .lane_in_reset (lane_in_reset[k])
        );
    end

    // Align the lanes
    deskew u_deskew (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .lane_ready   (lane_ready),
        .lane_flushed (lane_flushed),
        .lane_backlog (lane_backlog),
        .head_valid   (head_valid),
        .head_word    (head_word),
        .pop          (lane_pop),
        .flush        (lane_flush),
        .group_valid  (group_valid),
        .group_data   (group_data),
        .aligned      (aligned),
        .align_error  (align_error)
    );

    // Filter the drive samples
    drive_fir #(
        .TAPS (TAPS)
    ) u_drive_fir (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .seq_valid       (seq_valid),
        .seq_profile     (seq_profile),
        .seq_data        (seq_data),
        .prof_rd_req     (prof_rd_req),
        .prof_rd_addr    (prof_rd_addr),
        .prof_rd_data    (prof_rd_data),
        .dac_valid       (dac_valid),
        .dac_data        (dac_data),
        .pulse_start_out (pulse_start)
    );

    // Store the profiles
    profile_store u_profile_store (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .drv_rd_req         (prof_rd_req),
        .drv_rd_addr        (prof_rd_addr),
        .drv_rd_data        (prof_rd_data),
        .host_cmd_valid     (host_cmd_valid),
        .host_cmd_store     (host_cmd_store),
        .host_cmd_profile   (host_cmd_profile),
        .host_stage_wdata   (host_stage_wdata),
        .host_cmd_pending   (host_cmd_pending),
        .host_cmd_done      (host_cmd_done),
        .host_load_valid    (host_load_valid),
        .host_load_data     (host_load_data),
        .trn_commit_valid   (trn_commit_valid),
        .trn_commit_profile (trn_commit_profile),
        .trn_commit_data    (trn_commit_data),
        .trn_commit_done    (trn_commit_done)
    );

    // Record the blocks
    recorder u_recorder (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .dac_data        (dac_data),
        .pulse_start     (pulse_start),
        .group_valid     (group_valid),
        .group_data      (group_data),
        .aligned         (aligned),
        .align_error     (align_error),
        .cmd_arm         (record_arm),
        .cmd_abort       (record_abort),
        .armed           (record_armed),
        .running         (record_running),
        .done            (record_done),
        .error           (record_error),
        .aborted         (record_aborted),
        .rec_done_pulse  (record_done_pulse),
        .rec_error_pulse (record_error_pulse),
        .ref_rd_en       (ref_rd_en),
        .ref_rd_index    (ref_rd_index),
        .ref_rd_data     (ref_rd_data),
        .cap_rd_en       (cap_rd_en),
        .cap_rd_index    (cap_rd_index),
        .cap_rd_data     (cap_rd_data),
        .host_rd_en      (host_rd_en),
        .host_rd_block   (host_rd_block),
        .host_rd_index   (host_rd_index),
        .host_rd_data    (host_rd_data)
    );

    // Fit the inverse
    trainer #(
        .TAPS (TAPS)
    ) u_trainer (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .cfg_delay          (train_delay),
        .cfg_n0             (train_first),
        .cfg_n1             (train_last),
        .cfg_shift          (train_shift),
        .cfg_eps            (train_eps),
        .start              (train_start),
        .start_commit       (train_commit),
        .start_profile      (train_profile),
        .start_passes       (train_passes),
        .busy               (train_busy),
        .done               (train_done),
        .saturated          (train_saturated),
        .peak0              (train_peak0),
        .peak1              (train_peak1),
        .passes_done        (train_passes_done),
        .error_power        (train_error_power),
        .coef               (train_coef),
        .train_done_pulse   (train_done_pulse),
        .ref_rd_en          (ref_rd_en),
        .ref_rd_index       (ref_rd_index),
        .ref_rd_data        (ref_rd_data),
        .cap_rd_en          (cap_rd_en),
        .cap_rd_index       (cap_rd_index),
        .cap_rd_data        (cap_rd_data),
        .trn_commit_valid   (trn_commit_valid),
        .trn_commit_profile (trn_commit_profile),
        .trn_commit_data    (trn_commit_data),
        .trn_commit_done    (trn_commit_done)
    );

    // Serve the host
    regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge        (acknowledge),
        .response_data      (response_data),
        .response_error     (response_error),
        .irq_level          (irq_level),
        .lane_ready         (lane_ready),
        .lane_in_reset      (lane_in_reset),
        .aligned            (aligned),
        .align_error        (align_error),
        .host_cmd_valid     (host_cmd_valid),
        .host_cmd_store     (host_cmd_store),
        .host_cmd_profile   (host_cmd_profile),
        .host_stage_wdata   (host_stage_wdata),
        .host_cmd_pending   (host_cmd_pending),
        .host_cmd_done      (host_cmd_done),
        .host_load_valid    (host_load_valid),
        .host_load_data     (host_load_data),
        .record_arm         (record_arm),
        .record_abort       (record_abort),
        .record_armed       (record_armed),
        .record_running     (record_running),
        .record_done        (record_done),
        .record_error       (record_error),
        .record_aborted     (record_aborted),
        .record_done_pulse  (record_done_pulse),
        .record_error_pulse (record_error_pulse),
        .host_rd_en         (host_rd_en),
        .host_rd_block      (host_rd_block),
        .host_rd_index      (host_rd_index),
        .host_rd_data       (host_rd_data),
        .train_delay        (train_delay),
        .train_first        (train_first),
        .train_last         (train_last),
        .train_shift        (train_shift),
        .train_eps          (train_eps),
        .train_start        (train_start),
        .train_commit       (train_commit),
        .train_profile      (train_profile),
        .train_passes       (train_passes),
        .train_busy         (train_busy),
        .train_done         (train_done),
        .train_saturated    (train_saturated),
        .train_peak0        (train_peak0),
        .train_peak1        (train_peak1),
        .train_passes_done  (train_passes_done),
        .train_error_power  (train_error_power),
        .train_coef         (train_coef),
        .train_done_pulse   (train_done_pulse)
    );

    // Take the bus transfers
    ahb_slave u_ahb_slave (
        .hclk            (hclk),
        .rst             (host_rst),
        .rst_early       (host_rst_early),
        .rst_middle      (host_rst_middle),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .irq             (irq),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error),
        .core_in_reset   (core_rst),
        .irq_level       (irq_level)
    );

    // Leave the scan chains open
    // The layout flow stitches the chains and connects scan_in and scan_out,
    // so the outputs are tied low here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SCAN_CHAINS-1:0] scan_unused;
    assign scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = '0;

endmodule
