// Three-stage multiplier

module trainer_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int PART        = B_WIDTH / 4;
    localparam int TOP         = B_WIDTH - 3 * PART;
    localparam int LOW         = 2 * PART;
    localparam int WIDTH       = A_WIDTH + B_WIDTH;
    localparam int PART_WIDTH  = A_WIDTH + PART + 1;
    localparam int TOP_WIDTH   = A_WIDTH + TOP;
    localparam int HIGH_WIDTH  = A_WIDTH + B_WIDTH - LOW;
    localparam int LOW_WIDTH   = A_WIDTH + LOW + 1;

    logic signed [PART:0]            b_part [3];
    logic signed [TOP-1:0]           b_top;
    logic signed [PART_WIDTH-1:0]    part_product [3];
    logic signed [TOP_WIDTH-1:0]     top_product;
    logic signed [HIGH_WIDTH-1:0]    high_product;
    logic signed [LOW_WIDTH-1:0]     low_product;

    // Split b into a signed top part and three unsigned parts
    for (genvar j = 0; j < 3; j++) begin : parts
        assign b_part[j] = {1'b0, b[PART*j +: PART]};
    end

    assign b_top = b[B_WIDTH-1:3*PART];

    // Multiply by each part
    always_ff @(posedge clk) begin
        for (int j = 0; j < 3; j++) begin
            part_product[j] <= a * b_part[j];
        end
        top_product <= a * b_top;
    end

    // Join the parts into halves
    always_ff @(posedge clk) begin
        high_product <= (HIGH_WIDTH'(top_product) <<< PART) + HIGH_WIDTH'(part_product[2]);
        low_product  <= (LOW_WIDTH'(part_product[1]) <<< PART) + LOW_WIDTH'(part_product[0]);
    end

    // Join the halves
    always_ff @(posedge clk) begin
        product <= (WIDTH'(high_product) <<< LOW) + WIDTH'(low_product);
    end

endmodule
