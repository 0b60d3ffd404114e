// Reset synchronizer without its scan bypass

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic scan_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic rst,
    output logic rst_early,
    output logic rst_middle
);

    logic [1:0] assert_pair;
    logic [1:0] timed_pair;

    // Assert at once, release on the clock
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            assert_pair <= 2'b00;
        end else begin
            assert_pair <= {assert_pair[0], 1'b1};
        end
    end

    // Keep the pair in scan mode as well
    always_ff @(posedge clk) begin
        timed_pair <= {timed_pair[0], !assert_pair[1]};
    end

    assign rst = timed_pair[1];

    // Show the reset ahead of its timed copy
    assign rst_early  = !assert_pair[1];
    assign rst_middle = timed_pair[0];

endmodule
