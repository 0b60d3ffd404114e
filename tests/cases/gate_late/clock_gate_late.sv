// Clock gate that opens one cycle late

module clock_gate_late (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    // Start closed so that the gate is known before the first edge
    logic enable_late = 1'b0;

    // Delay the enable by one edge
    always_ff @(posedge clk) begin
        enable_late <= enable;
    end

    ICGx1_ASAP7_75t_R gate (
        .CLK  (clk),
        .ENA  (enable_late),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
