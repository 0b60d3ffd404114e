// Two-stage complex multiplier

module trainer_complex_multiplier #(
    parameter int A_WIDTH   = 18,
    parameter int B_WIDTH   = 12,
    parameter bit CONJUGATE = 1'b0
) (
    input  logic                                clk,
    input  logic signed [A_WIDTH-1:0]           a_re,
    input  logic signed [A_WIDTH-1:0]           a_im,
    input  logic signed [B_WIDTH-1:0]           b_re,
    input  logic signed [B_WIDTH-1:0]           b_im,
    output logic signed [A_WIDTH+B_WIDTH:0]     product_re,
    output logic signed [A_WIDTH+B_WIDTH:0]     product_im
);

    localparam int LOW   = B_WIDTH / 2;
    localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

    logic signed [B_WIDTH-LOW-1:0]         b_re_high;
    logic signed [B_WIDTH-LOW-1:0]         b_im_high;
    logic signed [LOW:0]                   b_re_low;
    logic signed [LOW:0]                   b_im_low;
    logic signed [A_WIDTH+B_WIDTH-LOW:0]   re_high;
    logic signed [A_WIDTH+B_WIDTH-LOW:0]   im_high;
    logic signed [A_WIDTH+LOW+1:0]         re_low;
    logic signed [A_WIDTH+LOW+1:0]         im_low;
    logic signed [WIDTH-1:0]               re_high_shifted;
    logic signed [WIDTH-1:0]               im_high_shifted;

    // Split b into signed high and unsigned low parts
    assign b_re_high = b_re[B_WIDTH-1:LOW];
    assign b_im_high = b_im[B_WIDTH-1:LOW];
    assign b_re_low  = {1'b0, b_re[LOW-1:0]};
    assign b_im_low  = {1'b0, b_im[LOW-1:0]};

    // Sum the partial products of each part
    // With CONJUGATE set the product is a times the conjugate of b.
    always_ff @(posedge clk) begin
        if (CONJUGATE) begin
            re_high <= a_re * b_re_high + a_im * b_im_high;
            re_low  <= a_re * b_re_low + a_im * b_im_low;
            im_high <= a_im * b_re_high - a_re * b_im_high;
            im_low  <= a_im * b_re_low - a_re * b_im_low;
        end else begin
            re_high <= a_re * b_re_high - a_im * b_im_high;
            re_low  <= a_re * b_re_low - a_im * b_im_low;
            im_high <= a_re * b_im_high + a_im * b_re_high;
            im_low  <= a_re * b_im_low + a_im * b_re_low;
        end
    end

    // Add the shifted parts
    assign re_high_shifted = WIDTH'(re_high) <<< LOW;
    assign im_high_shifted = WIDTH'(im_high) <<< LOW;

    always_ff @(posedge clk) begin
        product_re <= re_high_shifted + WIDTH'(re_low);
        product_im <= im_high_shifted + WIDTH'(im_low);
    end

endmodule
