// Step size reciprocal

module trainer_reciprocal (
    input  logic        clk,
    input  logic [25:0] power,
    input  logic [23:0] eps,
    input  logic [2:0]  step,
    output logic [15:0] reciprocal,
    output logic [4:0]  shift,
    output logic        zero
);

    logic [25:0] total;
    logic [4:0]  leading;
    logic [6:0]  normalized;
    logic [6:0]  mantissa;
    logic        total_zero;
    logic [4:0]  mantissa_leading;
    logic [6:0]  shift_sum;
    logic [15:0] table_value [128];

    // Add the regularization
    always_ff @(posedge clk) begin
        total <= power + 26'(eps);
    end

    // Find the leading one
    always_comb begin
        leading = 5'd0;
        for (int i = 0; i < 26; i++) begin
            if (total[i]) begin
                leading = 5'(i);
            end
        end
    end

    // Normalize to eight bits
    // The leading one itself is always set, so only the seven bits below it
    // are kept.
    assign normalized = 7'((total << (5'd25 - leading)) >> 18);

    always_ff @(posedge clk) begin
        mantissa         <= normalized;
        mantissa_leading <= leading;
        total_zero       <= (total == 26'd0);
    end

    // Look up 2^22 / mantissa
    for (genvar i = 0; i < 128; i++) begin : entries
        assign table_value[i] = 16'((1 << 22) / (128 + i));
    end

    assign shift_sum = 7'(mantissa_leading) + 7'(step);

    always_ff @(posedge clk) begin
        reciprocal <= table_value[mantissa];
        shift      <= (shift_sum > 7'd9) ? 5'(shift_sum - 7'd9) : 5'd0;
        zero       <= total_zero;
    end

endmodule
