// Profile SRAM model

module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] words [64];

    // Write the whole word
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            words[addr_in] <= wd_in;
        end
    end

    // Read one cycle later, hold otherwise
    always_ff @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= words[addr_in];
        end
    end

endmodule
