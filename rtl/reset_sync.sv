// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst,
    output logic rst_early,
    output logic rst_middle
);

    logic [1:0] assert_pair;
    logic       released;
    logic [1:0] timed_pair;

    // Assert at once, release on the clock
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            assert_pair <= 2'b00;
        end else begin
            assert_pair <= {assert_pair[0], 1'b1};
        end
    end

    // Bypass the pair in scan mode
    assign released = scan_mode ? rst_n_in : assert_pair[1];

    // Retime both edges of the reset
    // Two plain flops follow the pair, so the functional reset asserts and
    // releases on a clock edge and every register sees it in the same cycle.
    // The last flop drives rst directly, so it can feed other domains'
    // synchronizers without logic in between.
    always_ff @(posedge clk) begin
        timed_pair <= {timed_pair[0], !released};
    end

    assign rst = timed_pair[1];

    // Show the reset ahead of its timed copy
    // rst_early asserts with the input and releases on the pair's second
    // stage, two edges ahead of rst. rst_middle lies one edge behind it.
    assign rst_early  = !released;
    assign rst_middle = timed_pair[0];

endmodule
