// Three-stage complex multiplier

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

    localparam int PART        = (B_WIDTH + 2) / 3;
    localparam int TOP         = B_WIDTH - 2 * PART;
    localparam int WIDTH       = A_WIDTH + B_WIDTH + 1;
    localparam int PART_BITS   = (TOP > PART) ? TOP : PART;
    localparam int PART_WIDTH  = A_WIDTH + PART_BITS + 2;
    localparam int HIGH_WIDTH  = A_WIDTH + B_WIDTH - PART + 1;

    logic signed [PART_WIDTH-1:0] re_part [3];
    logic signed [PART_WIDTH-1:0] im_part [3];
    logic signed [HIGH_WIDTH-1:0] re_high;
    logic signed [HIGH_WIDTH-1:0] im_high;
    logic signed [PART_WIDTH-1:0] re_low;
    logic signed [PART_WIDTH-1:0] im_low;

    // Sum the partial products of each part of b
    // Parts 0 and 1 are unsigned and part 2 is the signed top. With
    // CONJUGATE set the product is a times the conjugate of b.
    for (genvar j = 0; j < 3; j++) begin : parts
        localparam int SHIFT = PART * j;
        localparam int BITS  = (j == 2) ? TOP : PART;

        logic signed [BITS:0] b_re_part;
        logic signed [BITS:0] b_im_part;

        if (j == 2) begin : top
            assign b_re_part = {b_re[B_WIDTH-1], b_re[B_WIDTH-1:SHIFT]};
            assign b_im_part = {b_im[B_WIDTH-1], b_im[B_WIDTH-1:SHIFT]};
        end else begin : lower
            assign b_re_part = {1'b0, b_re[SHIFT +: PART]};
            assign b_im_part = {1'b0, b_im[SHIFT +: PART]};
        end

        always_ff @(posedge clk) begin
            if (CONJUGATE) begin
                re_part[j] <= a_re * b_re_part + a_im * b_im_part;
                im_part[j] <= a_im * b_re_part - a_re * b_im_part;
            end else begin
                re_part[j] <= a_re * b_re_part - a_im * b_im_part;
                im_part[j] <= a_re * b_im_part + a_im * b_re_part;
            end
        end
    end

    // Join the upper parts
    always_ff @(posedge clk) begin
        re_high <= (HIGH_WIDTH'(re_part[2]) <<< PART) + HIGH_WIDTH'(re_part[1]);
        im_high <= (HIGH_WIDTH'(im_part[2]) <<< PART) + HIGH_WIDTH'(im_part[1]);
        re_low  <= re_part[0];
        im_low  <= im_part[0];
    end

    // Join the upper and lower parts
    always_ff @(posedge clk) begin
        product_re <= (WIDTH'(re_high) <<< PART) + WIDTH'(re_low);
        product_im <= (WIDTH'(im_high) <<< PART) + WIDTH'(im_low);
    end

endmodule
