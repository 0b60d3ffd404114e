// Profile store

module profile_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         drv_rd_req,
    input  logic [5:0]   drv_rd_addr,
    output logic [255:0] drv_rd_data,

    input  logic         host_cmd_valid,
    input  logic         host_cmd_store,
    input  logic [5:0]   host_cmd_profile,
    input  logic [255:0] host_stage_wdata,
    output logic         host_cmd_pending,
    output logic         host_cmd_done,
    output logic         host_load_valid,
    output logic [255:0] host_load_data,

    input  logic         trn_commit_valid,
    input  logic [5:0]   trn_commit_profile,
    input  logic [255:0] trn_commit_data,
    output logic         trn_commit_done
);

    logic         command_pending;
    logic         command_store;
    logic [5:0]   command_profile;
    logic         command_issued;
    logic         command_waiting;
    logic         command_grant;
    logic         commit_issued;
    logic         commit_grant;
    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_wdata;
    logic [255:0] ram_rdata;
    logic         ram_clk;

    // Hold the posted host command
    always_ff @(posedge clk) begin
        if (rst) begin
            command_pending <= 1'b0;
        end else if (command_issued) begin
            command_pending <= 1'b0;
        end else if (host_cmd_valid) begin
            command_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (host_cmd_valid && !command_pending) begin
            command_store   <= host_cmd_store;
            command_profile <= host_cmd_profile;
        end
    end

    // Grant the port: drive read, host command, trainer commit
    // A finished command or commit blocks its requester for one more cycle,
    // because the requester only sees the done pulse a cycle after the access.
    assign command_waiting = command_pending && !command_issued;
    assign command_grant   = command_waiting && !drv_rd_req && !rst;
    assign commit_grant    = trn_commit_valid && !commit_issued && !command_waiting && !drv_rd_req && !rst;

    assign ram_ce   = drv_rd_req || command_grant || commit_grant;
    assign ram_we   = command_grant ? command_store : commit_grant;
    assign ram_addr = drv_rd_req ? drv_rd_addr : (command_waiting ? command_profile : trn_commit_profile);

    // Select write data without the drive request
    assign ram_wdata = command_waiting ? host_stage_wdata : trn_commit_data;

    // Signal completion a cycle after the access
    always_ff @(posedge clk) begin
        if (rst) begin
            command_issued <= 1'b0;
            commit_issued  <= 1'b0;
        end else begin
            command_issued <= command_grant;
            commit_issued  <= commit_grant;
        end
    end

    assign host_cmd_pending = command_pending;
    assign host_cmd_done    = command_issued;
    assign host_load_valid  = command_issued && !command_store;
    assign trn_commit_done  = commit_issued;

    // Share the read data
    assign drv_rd_data    = ram_rdata;
    assign host_load_data = ram_rdata;

    // Clock the memory only when it is enabled
    clock_gate memory_gate (
        .clk     (clk),
        .enable  (ram_ce),
        .scan_en (scan_en),
        .gclk    (ram_clk)
    );

    profile_ram memory (
        .clk   (ram_clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

endmodule
