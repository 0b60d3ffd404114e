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

    localparam int PART        = (B_WIDTH + 2) / 3;
    localparam int TOP         = B_WIDTH - 2 * PART;
    localparam int WIDTH       = A_WIDTH + B_WIDTH;
    localparam int PART_WIDTH  = A_WIDTH + PART + 1;
    localparam int TOP_WIDTH   = A_WIDTH + TOP;
    localparam int HIGH_WIDTH  = A_WIDTH + B_WIDTH - PART;

    logic signed [PART:0]           b_low;
    logic signed [PART:0]           b_middle;
    logic signed [TOP-1:0]          b_top;
    logic signed [PART_WIDTH-1:0]   low_product;
    logic signed [PART_WIDTH-1:0]   middle_product;
    logic signed [TOP_WIDTH-1:0]    top_product;
    logic signed [HIGH_WIDTH-1:0]   high_product;
    logic signed [PART_WIDTH-1:0]   low_delayed;

    // Split b into a signed top part and two unsigned parts
    assign b_low    = {1'b0, b[PART-1:0]};
    assign b_middle = {1'b0, b[2*PART-1:PART]};
    assign b_top    = b[B_WIDTH-1:2*PART];

    // Multiply by each part
    always_ff @(posedge clk) begin
        low_product    <= a * b_low;
        middle_product <= a * b_middle;
        top_product    <= a * b_top;
    end

    // Join the upper parts
    always_ff @(posedge clk) begin
        high_product <= (HIGH_WIDTH'(top_product) <<< PART) + HIGH_WIDTH'(middle_product);
        low_delayed  <= low_product;
    end

    // Join the upper and lower parts
    always_ff @(posedge clk) begin
        product <= (WIDTH'(high_product) <<< PART) + WIDTH'(low_delayed);
    end

endmodule
