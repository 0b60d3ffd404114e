// Two-stage multiplier

module trainer_multiplier #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int LOW   = B_WIDTH / 2;
    localparam int WIDTH = A_WIDTH + B_WIDTH;

    logic signed [B_WIDTH-LOW-1:0]         b_high;
    logic signed [LOW:0]                   b_low;
    logic signed [A_WIDTH+B_WIDTH-LOW-1:0] high_product;
    logic signed [A_WIDTH+LOW:0]           low_product;
    logic signed [WIDTH-1:0]               high_shifted;

    // Split b into a signed high and an unsigned low part
    assign b_high = b[B_WIDTH-1:LOW];
    assign b_low  = {1'b0, b[LOW-1:0]};

    // Multiply by each part
    always_ff @(posedge clk) begin
        high_product <= a * b_high;
        low_product  <= a * b_low;
    end

    // Add the shifted parts
    assign high_shifted = WIDTH'(high_product) <<< LOW;

    always_ff @(posedge clk) begin
        product <= high_shifted + WIDTH'(low_product);
    end

endmodule
